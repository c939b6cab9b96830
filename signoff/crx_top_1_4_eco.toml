# Test of release 1.4's metal-only ECO stage: REVISION at 0x00000105 and one control mutant, wired into the spare
# cells of a copy of 1.4's routed layout
include = "signoff/crx_top.common.toml"
name = "crx_top_1_4_eco"
design = "design_1_4_eco.json"

# -D layout=build/metal_eco/start times and compares the start under this configuration
[vars]
layout = "build/metal_eco/test/final"
start = "build/1_4/eco/final"

# equiv compares the layout with a synthesis of the changed RTL in which each REVISION bit is its tie cell
[files]
synth = "build/metal_eco/synth/crx_top.v"
def = "$layout/crx_top.def"
gds = "$layout/crx_top.gds"

[frozen]
start = "$start/crx_top.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports"]
reason = "a metal-only change: spare cells take the new logic and tie cells the freed pins, so every cell, fill included, keeps its master and place; only wiring from mcon up changes, and only on the changed nets"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# Power at the workload, as in 1.4
[[goal]]
figure = "power_mw"
max = 100
