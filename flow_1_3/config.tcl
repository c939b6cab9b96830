# Release 1.3 settings: what differs from release 1.2's, which stay as they are

# Banks whose gate costs more clock power than it saves are left with their multiplexers
source flow_1_3/ungated.tcl
lappend clock_gate_except {*}$clock_gate_ungated
