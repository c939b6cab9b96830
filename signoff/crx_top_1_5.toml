# Release 1.5: a new layout of the 1.5 RTL with release 1.0's outline, pins, SRAM places and grid
include = "signoff/crx_top.common.toml"
name = "crx_top_1_5"
design = "design_1_5.json"

[vars]
layout = "build/1_5/build/flow/recover"

# equiv compares the layout with 1.5's synthesis, in which each REVISION bit is its tie cell; rtl compares it with
# the 1.5 RTL that design_1_5.json names. The spare groups (spare_*) are placed with the layout, tied off and
# read by nothing.
[files]
synth = "build/1_5/build/flow/synth/crx_top.v"
def = "$layout/crx_top.def"
gds = "$layout/crx_top.gds"

# Power at the workload
[[goal]]
figure = "power_mw"
max = 100
