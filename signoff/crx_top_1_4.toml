# Release 1.4: a REVISION register and spare cells, a base-layer ECO on release 1.3's routed layout
include = "signoff/crx_top.common.toml"
name = "crx_top_1_4"
design = "design_1_4.json"

# -D start=build/1_3/build/flow/recover names a development build of 1.3's layout as the start
[vars]
layout = "build/1_4/eco/final"
start = "build/releases/1.3/build/1_3/build/flow/recover"

# equiv compares the layout with a synthesis of the 1.4 RTL in which each REVISION bit is its tie cell; rtl
# compares it with the 1.4 RTL that design_1_4.json names.
[files]
synth = "build/1_4/eco/synth/crx_top.v"
def = "$layout/crx_top.def"
gds = "$layout/crx_top.gds"

# The start is release 1.3's routed layout, rebuilt from its commit with its digest. 1.4 adds REVISION's 77 cells
# (u_csr.revision_* and the tie cells u_csr.u_revision_*) and the spare groups (spare_*) in sites that held fill,
# and routes their nets and the existing nets whose pins the edit moved or fed. Every other net was held as fixed
# shapes while these routed.
[frozen]
start = "$start/crx_top.def"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["met1", "via", "met2", "via2", "met3", "via3", "met4"]
except = [
    # REVISION's cells and nets, and the spare groups with their tie nets
    "u_csr.revision*", "spare_*",
    # the read-data and response flops' former D nets, which now feed the new multiplexers and gates
    "_010199_", "_019187_", "_019189_", "_019191_", "_019193_", "_019197_", "_019199_", "_019201_",
    "_019203_", "_019213_", "_019221_", "_019228_", "_019233_", "_019238_", "_019243_", "_019248_", "_019251_",
    "_019255_", "_019258_", "_019261_", "_019266_", "_019271_", "_019276_", "_019279_", "_025222_", "_025227_",
    "_025231_", "_025236_", "_025240_", "_025243_", "_030761_", "_030763_", "_030764_", "_030765_",
    # the decode's inputs: the access word, the slave state and the register reset, which gain a load
    "_001577_", "u_csr.access_word[0]", "u_csr.access_word[1]", "u_csr.access_word[2]", "u_csr.access_word[3]",
    "u_csr.access_word[4]", "u_csr.access_word[5]", "u_csr.access_word[6]", "u_csr.access_word[7]",
    "u_csr.access_word[8]", "u_csr.access_word[9]", "u_csr.state[0]", "u_csr.state[1]", "u_csr.state[2]",
]
reason = "REVISION's read logic and the spare groups, and the existing nets whose pins the edit moved or fed, are drawn anew; the router redid no other net"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# Power at the workload, as in 1.3
[[goal]]
figure = "power_mw"
max = 100
