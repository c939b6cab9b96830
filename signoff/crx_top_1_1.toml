# Release 1.1: the detectors' arming-cycle gain, a functional ECO on the routed 1.0 layout
include = "signoff/crx_top.common.toml"
name = "crx_top_1_1"
design = "design_1_1.json"

# -D layout=build/flow/final times and compares the 1.0 layout under this configuration
[vars]
layout = "build/eco/final"

[files]
synth = "build/eco/synth/crx_top.v"
def = "$layout/crx_top.def"
gds = "$layout/crx_top.gds"

# The start is the 1.0 layout that make rebuilds, as DEF. The ECO adds 47 cells (eco_*) in free sites and reroutes
# the 47 nets whose pins it changed: the detectors' gain and arm_seen nets, and the outputs of the cells behind the
# gain that it copies for the hold register's side. Every other net was held as fixed shapes while these routed.
[frozen]
start = "build/flow/final/crx_top.def"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["met1", "via", "met2", "via2", "met3", "via3", "met4"]
except = [
    # the ECO's 47 cells and 47 nets
    "eco_*",
    # the gain and arm_seen nets, which feed the new gates and lose the hold register's loads
    "u_stf0.arm_seen", "u_stf0.gain[0]", "u_stf0.gain[1]", "u_stf0.gain[2]", "u_stf0.gain[3]", "u_stf1.arm_seen",
    "u_stf1.gain[0]", "u_stf1.gain[1]", "u_stf1.gain[2]", "u_stf1.gain[3]", "u_stf2.arm_seen", "u_stf2.gain[0]",
    "u_stf2.gain[1]", "u_stf2.gain[2]", "u_stf2.gain[3]", "u_stf3.arm_seen", "u_stf3.gain[0]", "u_stf3.gain[1]",
    "u_stf3.gain[2]", "u_stf3.gain[3]",
    # the outputs of the 27 cells behind the gain that the ECO copies, which lose the hold register's loads
    "_004105_", "_004106_", "_004107_", "_004109_", "_004110_", "_004112_", "_004115_", "_004116_", "_004118_",
    "_004120_", "_004121_", "_004238_", "_004504_", "_005375_", "_005377_", "net1570", "net1631", "net1632",
    "net1633", "net1634", "net1636", "net1640", "net1641", "net1698", "net1699", "net8276", "net8482",
]
reason = "the ECO's new cells and nets, and the existing nets whose pins it moved or fed, whose wires are drawn anew; the router redid no other net"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# The ECO's 94 nets, 47 new and 47 whose pins it changed, and nothing else
[[goal]]
figure = "nets_rerouted"
max = 94
