# Groups of inferred gates set again on the routed wires

source flow/clock_report.tcl
source flow/clock_balance.tcl

# Each group's delay cells were chosen on placement estimates, which missed the gates' own wires: on the routed
# wires the group means spread over 0.35 ns, and the latest groups set the clock's insertion. A group later
# than the mean of the registers that no inferred gate drives loses delay cells in front of it, one at a time,
# and an early one gains clkbuf_2 cells, about 0.18 ns each. A late group with no delay cell left takes the
# strongest buffer as its driver.
set_mode func
set ::slow_scene func_ss_100C_1v60
set block [ord::get_db_block]

# A delay cell's loads move to its input net, and the cell and its output net go.
proc take_out {pad} {
    set input [[$pad findITerm A] getNet]
    set output [[$pad findITerm X] getNet]
    $pad setDoNotTouch 0
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            set load [$iterm getInst]
            set kept [$load isDoNotTouch]
            $load setDoNotTouch 0
            $iterm disconnect
            $iterm connect $input
            $load setDoNotTouch $kept
        }
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
}

proc group_mean {driver} {
    mean_arrival [branch_sinks [[$driver findITerm X] getNet]] clk_core
}

set ungated {}
foreach net [$block getNets] {
    if {[regexp {^clock_tap_\d+_net$} [$net getName]]} {
        lappend ungated {*}[branch_sinks $net 0]
    }
}
set target [mean_arrival $ungated clk_core]

# A gate driver whose latest group is late loses delay cells in front of it first, so that its early groups
# then take theirs. The first cell of a chain stays, since taking it out would route the quarter's net again.
set clock_changed {}

# Clock cells sized for their loads
# The inferred gates, the group drivers and the gate drivers switch on every edge of clk_core, so each takes the
# smallest cell that keeps the slew at its loads under this at ss (the clock-pin limit is 150 ps at tt, where
# edges are about a third faster). Their arrival moves, and the groups below are set again after.
set clock_slew_ss 0.20
set sizes {
    sdlclkp {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
    group {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
    driver {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
}

proc load_slew {inst} {
    set output [expr {[$inst findITerm GCLK] ne "NULL" ? [$inst findITerm GCLK] : [$inst findITerm X]}]
    set worst 0.0
    foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
        if {$slew ne "" && $slew > $worst} { set worst $slew }
    }
    return $worst
}

# A smaller cell must not make its registers the clock's latest: a gate driver taken down to clkbuf_8 left its
# groups, which have no delay cell to lose, 0.1 ns over the register mean and set the insertion.
set latest_allowed [expr {$target + 0.06}]
proc latest_below {inst} {
    set output [expr {[$inst findITerm GCLK] ne "NULL" ? [$inst findITerm GCLK] : [$inst findITerm X]}]
    set latest 0.0
    foreach iterm [branch_sinks [$output getNet]] {
        if {[string match *dlclkp* [[[$iterm getInst] getMaster] getName]]} continue
        set time [sink_arrival [get_pins [pin_name $iterm]] clk_core $::slow_scene]
        if {$time ne "" && $time > $latest} { set latest $time }
    }
    return $latest
}

set resized_clock 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match *sdlclkp* [[$inst getMaster] getName]] && ![string match *.u_cell $name]} {
        set kind sdlclkp
    } elseif {[regexp {^clock_tap_\d+_gates_\d+$} $name]} {
        set kind group
    } elseif {[regexp {^clock_tap_\d+_gates[A-H]$} $name]} {
        set kind driver
    } else continue
    set names [list $name]
    set original [[$inst getMaster] getName]
    foreach cell [dict get $sizes $kind] {
        if {$cell eq $original} break
        $inst setDoNotTouch 0
        replace_cell $name $cell
        set inst [$block findInst $name]
        if {[load_slew $inst] <= $clock_slew_ss && [latest_below $inst] <= $latest_allowed} break
        replace_cell $name $original
        set inst [$block findInst $name]
    }
    $inst setDoNotTouch 1
    if {[[$inst getMaster] getName] ne $original} {
        lappend clock_changed $name
        incr resized_clock
    }
}
puts "clock groups: $resized_clock clock cells smaller"

set drivers [lmap inst [$block getInsts] { if {[regexp {^clock_tap_\d+_gates[A-H]$} [$inst getName]]} { $inst getName } else continue }]
foreach name $drivers {
    set driver [$block findInst $name]
    set groups [lmap iterm [[[$driver findITerm X] getNet] getITerms] { if {[$iterm isInputSignal]} { $iterm getInst } else continue }]
    for {set removed 0} {$removed < 4} {incr removed} {
        set latest [tcl::mathfunc::max {*}[lmap group $groups { group_mean $group }]]
        if {$latest <= $target + 0.04} break
        set front [[[$driver findITerm A] getNet] getFirstOutput]
        if {$front eq "NULL" || ![string match clock_pad* [[$front getInst] getName]]} break
        if {[[[$front getInst] findITerm A] getNet] eq "NULL" || [[[[$front getInst] findITerm A] getNet] isDoNotTouch]} break
        take_out [$front getInst]
        lappend clock_changed $name
    }
}

set file [open $out/clock_groups.tsv w]
puts $file "group\tbefore_ns\tafter_ns\tfaster\tadded"
set groups [lmap inst [$block getInsts] { if {[regexp {^clock_tap_\d+_gates_\d+$} [$inst getName]]} { $inst getName } else continue }]
foreach name $groups {
    set driver [$block findInst $name]
    set before [group_mean $driver]
    set mean $before
    set removed 0
    set added 0
    if {$mean eq ""} { error "clock groups: no register behind [$driver getName]" }
    while {$mean > $target + 0.04 && $removed < 4} {
        set front [[[$driver findITerm A] getNet] getFirstOutput]
        if {$front eq "NULL" || ![string match clock_group_pad* [[$front getInst] getName]]} break
        take_out [$front getInst]
        incr removed
        set mean [group_mean $driver]
    }
    $driver setDoNotTouch 0
    if {$mean > $target + 0.04 && [[$driver getMaster] getName] ne "sky130_fd_sc_hd__clkbuf_16"} {
        replace_cell $name sky130_fd_sc_hd__clkbuf_16
        set driver [$block findInst $name]
        $driver setDoNotTouch 0
        incr removed
        set mean [group_mean $driver]
    }
    set box [$driver getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    # A group that has just lost a delay cell takes none back, since a new cell's delay on these estimates came out
    # up to 0.11 ns short of the routed one.
    while {$mean < $target - 0.06 && $added < 4 && !$removed} {
        set pad [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -load_pins [get_pins [$driver getName]/A] \
            -location $location -buffer_name clock_group_pad -net_name clock_group_pad_net]
        set mean [group_mean $driver]
        if {$mean > $target + 0.04} {
            take_out [$block findInst [get_name $pad]]
            set mean [group_mean $driver]
            break
        }
        set_dont_touch [get_name $pad]
        lappend clock_changed [get_name $pad]
        incr added
    }
    $driver setDoNotTouch 1
    if {$removed || $added} { lappend clock_changed $name }
    puts $file [join [list [$driver getName] [format %.3f $before] [format %.3f $mean] $removed $added] \t]
}
close $file
puts [format "clock groups: target %.3f ns, %d cells changed" $target [llength $clock_changed]]
