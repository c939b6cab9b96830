# Register branches, SRAM clock pins and clk_ctl set again on the routed wires

set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set slow_scene func_ss_100C_1v60
set_mode func

# A branch's input pin is kept by name, since resizing its instance makes the pin anew.
proc input_pin {input} {
    [$::block findInst [lindex $input 0]] findITerm [lindex $input 1]
}

# The pad chain in front of a branch: its delay cells from the tree inwards
proc pad_chain {iterm} {
    set chain {}
    set net [$iterm getNet]
    while {[$net getFirstOutput] ne "NULL"} {
        set driver [[$net getFirstOutput] getInst]
        if {![string match clock_pad* [$driver getName]]} break
        set chain [linsert $chain 0 $driver]
        set net [[$driver findITerm A] getNet]
    }
    return $chain
}

# Branches with their sinks, their window around the register mean and their input pin
proc eco_branches {} {
    set branches {}
    foreach inst [$::block getInsts] {
        if {![string match clock_sram_* [$inst getName]]} continue
        set pins [branch_sinks [[$inst findITerm X] getNet]]
        lappend branches [list [$inst getName] [list [$inst getName] A] $pins clk_core -0.16 -0.04]
    }
    set ctl_net [[$::block findBTerm clk_ctl] getNet]
    set first [lindex [lmap iterm [$ctl_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0]
    while {[string match clock_pad* [[$first getInst] getName]]} {
        set first [lindex [lmap iterm [[[[$first getInst] findITerm X] getNet] getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0]
    }
    lappend branches [list clk_ctl [list [[$first getInst] getName] [[$first getMTerm] getName]] [branch_sinks $ctl_net] clk_ctl -0.08 0.08]
    return $branches
}

# Register branches: each tap, group driver and clock gate below the quarters and the centre's gate inverters,
# found through the delay cells in front of it, with its sinks and whether it or its group driver has any such
# cells
proc register_branches {} {
    set branches {}
    # Quarters and the centre's gate inverters come before the group drivers below them, so that a group is set
    # before its gates.
    set roots {}
    foreach pattern {{^clock_quarter_[0-9]+$} {^clock_centre_gates_[0-9]+[A-Z]?$} {^clock_gates_[0-9]+$}} {
        foreach inst [$::block getInsts] {
            if {[regexp $pattern [$inst getName]]} { lappend roots $inst }
        }
    }
    foreach inst $roots {
        set output [$inst findITerm Y]
        if {$output eq "NULL"} { set output [$inst findITerm X] }
        # A group driver's delay cells delay its gates too.
        set above 0
        if {[string match clock_gates_* [$inst getName]]} {
            set driver [[[$inst findITerm A] getNet] getFirstOutput]
            set above [string match clock_pad* [[$driver getInst] getName]]
        }
        foreach iterm [[$output getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set padded $above
            set first $iterm
            while {[string match clock_pad* [[$first getInst] getName]]} {
                set first [lindex [lmap load [[[[$first getInst] findITerm X] getNet] getITerms] { if {[$load isInputSignal]} { set load } else continue }] 0]
            }
            if {[regexp {^clock_(sram|centre)_} [[$first getInst] getName]]} continue
            while {[string match clock_pad* [[$iterm getInst] getName]]} {
                set padded 1
                set iterm [lindex [lmap load [[[[$iterm getInst] findITerm X] getNet] getITerms] { if {[$load isInputSignal]} { set load } else continue }] 0]
            }
            set root [$iterm getInst]
            set root_output [$root findITerm GCLK]
            if {$root_output eq "NULL"} { set root_output [$root findITerm X] }
            lappend branches [list [$root getName] [list [$root getName] [[$iterm getMTerm] getName]] \
                [branch_sinks [$root_output getNet]] clk_core $padded]
        }
    }
    return $branches
}

proc offsets {branches} {
    set core [mean_arrival [branch_sinks [[$::block findBTerm clk_core] getNet]] clk_core]
    return [lmap branch $branches { expr {[mean_arrival [lindex $branch 2] [lindex $branch 3]] - $core} }]
}

# Trials of one branch: each delay cell added, each cell for the last pad, the last pad taken out, and,
# for an SRAM or clk_ctl branch, each size of the branch's own input buffer
set driver_cells {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
# Faster cells for the last delay cell, for steps smaller than a clkbuf_2
set fast_pad_cells {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
# A register branch starts at a tap or a clock gate, which keeps its cell: only its delay cells change.
proc eco_trials {input {resize 1}} {
    set input [input_pin $input]
    set trials [lmap cell [dict keys $::pad_cells] { list add $cell }]
    set own [[[$input getInst] getMaster] getName]
    foreach cell $::driver_cells {
        if {$resize && $cell ne $own} { lappend trials [list size $cell] }
    }
    set chain [pad_chain $input]
    if {[llength $chain]} {
        set last [lindex $chain end]
        foreach cell [concat [dict keys $::pad_cells] $::fast_pad_cells] {
            if {$cell ne [[$last getMaster] getName]} { lappend trials [list swap $cell] }
        }
        lappend trials [list remove {}]
    }
    return $trials
}

# Applies a trial and returns what takes it back
proc eco_apply {input trial} {
    set input [input_pin $input]
    lassign $trial kind cell
    set last [lindex [pad_chain $input] end]
    switch $kind {
        add {
            set box [[$input getInst] getBBox]
            set pad [insert_buffer -buffer_cell $cell -load_pins [get_pins [pin_name $input]] -buffer_name clock_pad \
                -net_name clock_pad_net -location [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]]]
            return [list remove [get_name $pad]]
        }
        swap {
            set old [[$last getMaster] getName]
            replace_cell [$last getName] $cell
            return [list swap [$last getName] $old]
        }
        size {
            set inst [$input getInst]
            set old [[$inst getMaster] getName]
            replace_cell [$inst getName] $cell
            return [list swap [$inst getName] $old]
        }
        remove {
            set box [$last getBBox]
            set location [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]]
            set old [[$last getMaster] getName]
            remove_buffers [$last getName]
            return [list add $old $location]
        }
    }
}

proc eco_undo {input undo} {
    set input [input_pin $input]
    switch [lindex $undo 0] {
        remove { remove_buffers [lindex $undo 1] }
        swap { replace_cell [lindex $undo 1] [lindex $undo 2] }
        add {
            insert_buffer -buffer_cell [lindex $undo 1] -load_pins [get_pins [pin_name $input]] -buffer_name clock_pad \
                -net_name clock_pad_net -location [lindex $undo 2]
        }
    }
}

# A trial is better when it lies nearer the window, or as near and nearer the window's middle.
proc eco_better {offset than low high} {
    set outside [expr {max($low - $offset, $offset - $high, 0.0)}]
    set than_outside [expr {max($low - $than, $than - $high, 0.0)}]
    if {$outside != $than_outside} { return [expr {$outside < $than_outside}] }
    set goal [expr {($low + $high) / 2}]
    return [expr {abs($offset - $goal) < abs($than - $goal)}]
}

set eco_report [open $out/clock_eco.rpt w]
foreach inst [$block getInsts] {
    if {[regexp {^clock_(pad|sram_|tap_|gates_)} [$inst getName]]} {
        unset_dont_touch [$inst getName]
    }
}
# The nets of the quarters, the centre's gate inverters and the group drivers feed the register branches, whose
# first delay cell may be taken out.
set branch_nets {}
foreach net [$block getNets] {
    if {[regexp {^clock_(quarter_[0-9]+|centre_gates_[0-9]+[A-Z]?|gates_[0-9]+)_net$} [$net getName]]} {
        lappend branch_nets [$net getName]
        unset_dont_touch [$net getName]
    }
}

proc read_extracted {} {
    extract_parasitics -ext_model_file $::rules
    write_spef $::out/eco.spef
    read_spef $::out/eco.spef
}

# The delay in front of each SRAM pin and at the root of clk_ctl was chosen on estimates, which leave the
# wide trunk nets about a fifth light. Each branch is measured on the extracted wires, and where it lies
# outside its window a delay cell is added, swapped or taken out. Estimates judge each change, since they
# tell its effect well even where they miss the total.
# The delay in front of the register branches was chosen on the same estimates, so that some padded
# branches come out later than the latest branch that has none, and set the clock's insertion. A padded
# branch is brought back to within 15 ps of that latest unpadded branch, and no more than 0.12 ns below it.
# An unpadded branch that arrives earlier than that window gets a delay cell where the shortest one still
# leaves it no later than the floor. Later, it would raise the insertion and take setup slack from the
# paths that it launches. The registers of such branches keep over 0.15 ns of hold at ff, which the added
# delay (about 0.07 ns there) leaves positive. The register branches come first, since the SRAM and
# clk_ctl windows count from the mean of all registers.
read_extracted
set registers [register_branches]
set register_offsets [offsets $registers]
set floor [tcl::mathfunc::max {*}[lmap branch $registers offset $register_offsets { if {[lindex $branch 4]} continue else { set offset } }]]
puts $eco_report [format "latest register branch without delay cells %+.3f ns from the register mean" $floor]
set low [expr {$floor - 0.12}]
set shortest_pad [tcl::mathfunc::min {*}[dict values $pad_cells]]
set branches {}
foreach branch $registers offset $register_offsets {
    if {[lindex $branch 4] || ($offset < $low && $offset + $shortest_pad <= $floor)} {
        lappend branches [list {*}[lrange $branch 0 3] $low [expr {$floor + 0.015}] 0]
    }
}
lappend branches {*}[lmap branch [eco_branches] { list {*}$branch 1 }]
set routed [offsets $branches]
estimate_parasitics -placement
set estimated [offsets $branches]

global_route -start_incremental
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [$inst getLocation]
}
set changed 0

# The register branches' windows stay where the register mean lay before any change. Measured against the mean as
# it moves, each branch raised toward a late floor raised the windows of the next, and the whole clock climbed.
# The SRAM and clk_ctl windows follow the mean that the register branches leave.
set first_core [mean_arrival [branch_sinks [[$block findBTerm clk_core] getNet]] clk_core]
proc eco_core {resize} {
    if {!$resize} { return $::first_core }
    return [mean_arrival [branch_sinks [[$::block findBTerm clk_core] getNet]] clk_core]
}
foreach branch $branches routed_offset $routed estimated_offset $estimated {
    lassign $branch name input sinks clock low high resize

    # A branch below one already changed (an SRAM pin behind a padded tap) starts from the estimated shift.
    set core [eco_core $resize]
    set estimate [expr {[mean_arrival $sinks $clock] - $core}]
    set offset [expr {$routed_offset + $estimate - $estimated_offset}]
    set estimated_offset $estimate
    puts $eco_report [format "%-16s routed %+.3f ns, now %+.3f ns, window %+.3f to %+.3f" $name $routed_offset \
        $offset $low $high]
    if {$offset >= $low && $offset <= $high} continue

    # Each trial is judged by the change that the estimates give it, added to the offset. Up to two changes
    # are made, the second from where the first leaves the branch.
    for {set round 0} {$round < 2 && ($offset < $low || $offset > $high)} {incr round} {
        set best ""
        set best_offset $offset
        set best_estimate $estimated_offset
        foreach trial [eco_trials $input $resize] {
            set undo [eco_apply $input $trial]
            estimate_parasitics -placement
            set core [eco_core $resize]
            set estimate [expr {[mean_arrival $sinks $clock] - $core}]
            set foretold [expr {$offset + $estimate - $estimated_offset}]
            eco_undo $input $undo
            puts $eco_report [format "    trial %-40s foretold %+.3f ns" $trial $foretold]
            if {[eco_better $foretold $best_offset $low $high]} {
                set best $trial
                set best_offset $foretold
                set best_estimate $estimate
            }
        }
        if {$best eq ""} break
        eco_apply $input $best
        incr changed
        set offset $best_offset
        set estimated_offset $best_estimate
        puts $eco_report [format "%-16s %s, foretold %+.3f ns" $name $best $offset]
    }
    estimate_parasitics -placement
}

# Routes of the changed and moved cells' nets again
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1

foreach inst [$block getInsts] {
    if {[regexp {^clock_(pad|sram_|tap_|gates_)} [$inst getName]]} {
        set_dont_touch [$inst getName]
    }
}
foreach net $branch_nets {
    set_dont_touch $net
}

read_extracted
foreach branch $branches offset [offsets $branches] {
    puts $eco_report [format "%-16s after %+.3f ns" [lindex $branch 0] $offset]
}
puts $eco_report "$changed branches changed, [dict size $touched] nets routed again"
close $eco_report
