# Clock trees of release 1.5: release 1.3's trees, built on the placement with its spare groups, with each unit gate
# driving its compact bank or its cluster's bank buffers (flow_1_5/unit_gates.tcl) without a tree of its own

set cts_start build/flow/spares/crx_top.odb
set gate_direct_loads 24

# A unit gate hangs on the net in front of the group driver that the plan gives it, so that its bank buffers stand
# where the driver's delay stood (about 0.34 ns at ss in release-1.5c), and the group drivers, left without loads,
# go. The centre's gate inverters then start the gates' branches (flow/cts.tcl, flow/clock_eco.tcl), so that a
# gate is padded once for all the registers of its cluster.
set branch_drivers {^clock_(quarter|gates|centre_gates)_}
proc sinks_connected {} {
    set moved 0
    foreach inst [$::block getInsts] {
        if {![string match *dlclkp* [[$inst getMaster] getName]]} continue
        set clock [$inst findITerm CLK]
        set net [$clock getNet]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
        set driver [[$net getFirstOutput] getInst]
        if {![regexp {^clock_gates_\d+$} [$driver getName]]} continue
        set buffered 0
        foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$load isInputSignal] && [string match *__clkbuf_* [[[$load getInst] getMaster] getName]]} { set buffered 1 }
        }
        if {!$buffered} continue
        if {![string match *__clkbuf_* [[$driver getMaster] getName]]} {
            error "gate driver [$driver getName] is a [[$driver getMaster] getName], not a buffer"
        }
        $clock disconnect
        $clock connect [[$driver findITerm A] getNet]
        incr moved
    }
    set gone {}
    foreach buffer $::trunk_buffers {
        set name [lindex $buffer 0]
        if {![regexp {^clock_gates_\d+$} $name]} continue
        set inst [$::block findInst $name]
        set net [[$inst findITerm X] getNet]
        if {[llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]]} continue
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        lappend gone $name
    }
    set ::trunk_buffers [lmap buffer $::trunk_buffers { if {[lindex $buffer 0] in $gone} continue else { set buffer } }]
    set ::trunk_nets [lmap net $::trunk_nets { if {[string range $net 0 end-4] in $gone} continue else { set net } }]
    puts "unit gates: $moved gates of bank buffers moved in front of their group drivers, [llength $gone] group drivers left without loads removed"
}

source flow_1_3/cts.tcl
