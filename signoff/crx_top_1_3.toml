# Release 1.3: power recovery in the RTL, a drop-in for 1.1 and 1.2
include = "signoff/crx_top.common.toml"
name = "crx_top_1_3"
design = "design_1_3.json"

[vars]
layout = "build/1_3/build/flow/recover"

# equiv compares the layout with 1.3's synthesis, whose inferred gates the check proves as enables; rtl compares
# it with the 1.3 RTL that design_1_3.json names, SRAM clock gates included.
[files]
synth = "build/1_3/build/flow/synth/crx_top.v"
def = "$layout/crx_top.def"
gds = "$layout/crx_top.gds"

# Power at the workload, with every SRAM clock running only for its accesses
[[goal]]
figure = "power_mw"
max = 100
