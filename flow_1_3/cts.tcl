# Clock trees of release 1.3: 1.2's trees, with each SRAM pin's own gate where 1.0 put its buffer

# The tree builder is asked for the taps' and the unit gates' trees as in 1.0, with three changes around it.
# An inferred gate drives its bank of at most eight registers directly, as a leaf buffer would: a tree below a
# gate was delayed to the latency of the whole clock, four stages for eight registers. The gates' group drivers
# below each tap and the SRAM clock pins stay off the taps while the trees are built, since the builder delayed
# a whole tap to reach either. 1.0's script builds its list of nets from every gate, and stays as it is.
# An SRAM gate drives its macro pin alone, so it gets no tree, and it leaves its tap while the trees are built,
# as an SRAM pin did in 1.2.
rename clock_tree_synthesis build_clock_trees
proc clock_tree_synthesis {args} {
    set block [ord::get_db_block]
    set index [expr {[lsearch -exact $args -clk_nets] + 1}]
    set nets {}
    foreach name [lindex $args $index] {
        set driver [[$block findNet $name] getFirstOutput]
        if {$driver ne "NULL" && [string match *dlclkp* [[[$driver getInst] getMaster] getName]]
                && ![string match *.u_cell [[$driver getInst] getName]]} continue
        if {[regexp {^clock_tap_\d+_gates} $name]} continue
        if {$driver ne "NULL" && [sram_gate [$driver getInst]]} continue
        lappend nets $name
    }

    set detached {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set pins [list [$inst findITerm clk0] [$inst findITerm clk1]]
        } elseif {[sram_gate $inst]} {
            set pins [list [$inst findITerm CLK]]
        } else continue
        foreach iterm $pins {
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            if {![regexp {^clock_tap_\d+_net$} [[$iterm getNet] getName]]} continue
            lappend detached $iterm [$iterm getNet]
            $iterm disconnect
        }
    }

    build_clock_trees {*}[lreplace $args $index $index $nets] -sink_clustering_size 32

    # The builder starts each tap's tree with a buffer that only repeats the tap. 1.0's script takes it out
    # where it is the tap's one load, so it goes before the SRAM pins and gates come back.
    foreach {iterm net} $detached {
        set loads [lmap load [$net getITerms] { if {[$load isInputSignal]} { set load } else continue }]
        if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] findITerm X] ne "NULL"} {
            remove_buffers [[[lindex $loads 0] getInst] getName]
        }
    }
    foreach {iterm net} $detached {
        $iterm connect $net
    }

    # An SRAM gate moves to a buffer of its own at its tap's quarter, so the gates' groups are balanced against
    # a tap that no longer drives it.
    foreach {iterm net} $detached {
        if {[sram_gate [$iterm getInst]]} { sram_branch_buffer $iterm }
    }
    balance_gate_groups
}

# Each group of gates on a gate driver gets delay up to the mean of its tap's other registers, so that the two
# branches agree before 1.0's script balances the branches at the quarters. A group that comes later stays, and
# a tap's only group hangs on the quarter as a branch of its own.
proc balance_gate_groups {} {
    set block [ord::get_db_block]
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set ::slow_scene [lindex [lmap scene [sta::scenes] { $scene name }] 0]
    set pads {}
    foreach inst [$block getInsts] {
        if {![regexp {^(clock_tap_\d+)_gates[A-H]$} [$inst getName] -> tap]} continue
        set ungated [mean_arrival [branch_sinks [$block findNet ${tap}_net] 0] clk_core]
        if {$ungated eq ""} continue
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set sinks [branch_sinks [[[$iterm getInst] findITerm X] getNet]]
            lappend pads {*}[pad_branch $iterm $sinks clk_core $ungated clock_group_pad]
        }
    }
    foreach pad $pads {
        set_dont_touch $pad
    }
    puts "gate groups: [llength $pads] delay cells"
}

# Branches are padded to 0.08 ns below the latest on estimates (see flow/cts.tcl)
set branch_allowance 0.08

source flow/cts.tcl
