# Release 1.2: power recovery on the 1.1 RTL, a drop-in for 1.1
include = "signoff/crx_top.common.toml"
name = "crx_top_1_2"
design = "design_1_2.json"

[vars]
layout = "build/1_2/build/flow/recover"

# equiv compares the layout with 1.2's synthesis, whose gates the check proves as enables; rtl compares it with
# the 1.1 RTL that design_1_2.json names.
[files]
synth = "build/1_2/build/flow/synth/crx_top.v"
def = "$layout/crx_top.def"
gds = "$layout/crx_top.gds"

# Power at the workload, release 1.1's 121.0 mW less the recovery that 1.2 is for
[[goal]]
figure = "power_mw"
max = 105
