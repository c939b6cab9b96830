# Clock trees of release 1.5: release 1.3's trees, built on the placement with its spare groups, with each unit gate
# driving its compact bank (flow_1_5/unit_gates.tcl) without a tree of its own

set cts_start build/flow/spares/crx_top.odb
set gate_direct_loads 24
source flow_1_3/cts.tcl
