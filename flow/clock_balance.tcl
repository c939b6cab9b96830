# Branch arrival and delay padding on a built clock tree, by the slow corner's estimates

# Delay cells for padding, longest first, with their delay at the slow corner and a light load. They
# scale from ss to ff as the clock buffers do, so a branch padded at ss stays balanced at ff.
set pad_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_1 0.82
    sky130_fd_sc_hd__clkdlybuf4s25_1 0.48
    sky130_fd_sc_hd__clkdlybuf4s18_1 0.37
    sky130_fd_sc_hd__clkbuf_2 0.19
}

# Sink pins (registers, latches, SRAMs, gates) below a clock net, through buffers and inverters
proc branch_sinks {net {through_gates 1}} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set output ""
        if {[regexp {__(clk)?(buf|inv|dlybuf4s|dlygate)} $master]} {
            set output [expr {[$inst findITerm X] ne "NULL" ? [$inst findITerm X] : [$inst findITerm Y]}]
        } elseif {$through_gates && [string match *dlclkp* $master]} {
            set output [$inst findITerm GCLK]
        }
        if {$output ne "" && [$output getNet] ne "NULL"} {
            lappend sinks {*}[branch_sinks [$output getNet] $through_gates]
        } elseif {$output eq ""} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# A clock gate whose output drives an SRAM's clock pin
proc sram_gate {inst} {
    if {![string match *dlclkp* [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} { return 1 }
    }
    return 0
}

# The buffer that starts an SRAM clock pin's branch, in front of the pin's gate where it has one
proc sram_buffer {iterm} {
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    if {[sram_gate $driver]} {
        set driver [[[[$driver findITerm CLK] getNet] getFirstOutput] getInst]
    }
    return $driver
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Mean arrival at the slow corner over the given sink pins, leaving out clock gates
proc mean_arrival {iterms clock} {
    set times {}
    foreach iterm $iterms {
        if {[string match *dlclkp* [[[$iterm getInst] getMaster] getName]]} continue
        set time [sink_arrival [get_pins [pin_name $iterm]] $clock $::slow_scene]
        if {$time ne ""} { lappend times $time }
    }
    if {![llength $times]} { return "" }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Delay cells in front of a branch's input pin until its sinks' mean arrival comes within 0.1 ns below
# the target. A cell that overshoots is swapped for the next smaller one, or taken out.
proc pad_branch {iterm sinks clock target name} {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set location [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]]
    set cells [dict keys $::pad_cells]
    set added {}
    for {set step 0} {$step < 8} {incr step} {
        set short [expr {$target - [mean_arrival $sinks $clock]}]
        if {$short < 0.1} break
        set choice [lindex $cells end]
        foreach {cell delay} $::pad_cells {
            if {1.3 * $delay <= $short + 0.05} {
                set choice $cell
                break
            }
        }
        set pad [insert_buffer -buffer_cell $choice -load_pins [get_pins [pin_name $iterm]] \
            -location $location -buffer_name $name -net_name ${name}_net]
        estimate_parasitics -placement
        set index [lsearch $cells $choice]
        while {[mean_arrival $sinks $clock] > $target + 0.05 && $index < [llength $cells] - 1} {
            incr index
            replace_cell [get_name $pad] [lindex $cells $index]
            estimate_parasitics -placement
        }
        if {[mean_arrival $sinks $clock] > $target + 0.05} {
            remove_buffers [get_name $pad]
            estimate_parasitics -placement
            break
        }
        lappend added [get_name $pad]
    }
    return $added
}
