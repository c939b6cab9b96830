# Release 1.1: the netlist edit on the routed 1.0 database, its new cells in free sites beside their pins

source flow/config.tcl
source flow/corners.tcl
set out build/eco/place
file mkdir $out

read_db build/flow/final/$top.odb
set block [ord::get_db_block]

source build/eco/netlist/edit.tcl
source build/eco/netlist/lists.tcl

# Fill cells of each row, by position
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
array set row_fill {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] < 0} continue
    lassign [$inst getLocation] x y
    lappend row_fill($y) [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
}
foreach y [array names row_fill] {
    set row_fill($y) [lsort -integer -index 0 $row_fill($y)]
}
set row_orient {}
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_start [lindex [[lindex [$block getRows] 0] getOrigin] 0]
source build/eco/place/wired.tcl

# Where a new cell belongs: the middle of the placed cells that its output drives, else its original's place. A
# buffer that drives a long wire goes beside its driver instead.
proc target {inst} {
    global block eco_copied eco_beside_driver
    if {[lsearch -exact $eco_beside_driver [$inst getName]] >= 0} {
        return [[[[[$inst findITerm A] getNet] getFirstOutput] getInst] getLocation]
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst || ![$peer isPlaced] || ![$other isInputSignal]} continue
            lassign [$peer getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} {
        return [[$block findInst [dict get $eco_copied [$inst getName]]] getLocation]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [list [lindex $xs [expr {[llength $xs] / 2}]] [lindex $ys [expr {[llength $ys] / 2}]]]
}

# Stretches of fill with no wire on li1 or met1 over them, on whole sites
proc unwired {y runs} {
    global wired site_width row_start
    set spans [expr {[info exists wired($y)] ? $wired($y) : {}}]
    set free {}
    set index 0
    foreach run $runs {
        lassign $run cursor x1
        while {$index < [llength $spans] && [lindex $spans $index 1] <= $cursor} { incr index }
        for {set next $index} {$next < [llength $spans]} {incr next} {
            lassign [lindex $spans $next] low high
            if {$low >= $x1} break
            if {$low > $cursor} { lappend free [list $cursor $low] }
            set cursor [expr {max($cursor, $high)}]
        }
        if {$cursor < $x1} { lappend free [list $cursor $x1] }
    }
    set aligned {}
    foreach span $free {
        lassign $span x0 x1
        set x0 [expr {$row_start + (($x0 - $row_start + $site_width - 1) / $site_width) * $site_width}]
        set x1 [expr {$row_start + (($x1 - $row_start) / $site_width) * $site_width}]
        if {$x1 > $x0} { lappend aligned [list $x0 $x1] }
    }
    return $aligned
}

# The nearest run of abutting fill cells that holds the cell, searched over the rows around the target
proc free_place {width tx ty} {
    global row_fill row_height site_width
    set best {}
    set best_cost {}
    for {set step 0} {$step <= 40} {incr step} {
        foreach y [list [expr {$ty - $step * $row_height}] [expr {$ty + $step * $row_height}]] {
            if {![info exists row_fill($y)]} continue
            set runs {}
            set start {}
            set end {}
            foreach fill $row_fill($y) {
                lassign $fill x0 x1
                if {$start ne {} && $x0 == $end} {
                    set end $x1
                } else {
                    if {$start ne {}} { lappend runs [list $start $end] }
                    set start $x0
                    set end $x1
                }
            }
            if {$start ne {}} { lappend runs [list $start $end] }
            foreach run [unwired $y $runs] {
                lassign $run x0 x1
                if {$x1 - $x0 < $width} continue
                set x [expr {$tx < $x0 ? $x0 : $tx + $width > $x1 ? $x1 - $width : $tx}]
                set x [expr {$x0 + (($x - $x0) / $site_width) * $site_width}]
                set cost [expr {abs($x - $tx) + abs($y - $ty)}]
                if {$best_cost eq {} || $cost < $best_cost} {
                    set best [list $x $y]
                    set best_cost $cost
                }
            }
        }
        if {$best ne {} && $best_cost <= ($step + 1) * $row_height} break
    }
    return $best
}

# Each new cell takes the place of the fill cells under it. Copies go first, so that a gate that drives only
# copies finds them placed.
set placed_count 0
set removed_fill {}
set order [concat [dict keys $eco_copied] [lmap name $eco_cells { if {[dict exists $eco_copied $name]} continue; set name }]]
foreach name $order {
    set inst [$block findInst $name]
    set width [[$inst getMaster] getWidth]
    lassign [target $inst] tx ty
    set place [free_place $width $tx $ty]
    if {$place eq {}} { error "eco place: no free sites near $name" }
    lassign $place x y
    set kept {}
    foreach fill $row_fill($y) {
        lassign $fill x0 x1 fill_inst
        if {$x1 > $x && $x0 < $x + $width} {
            lappend removed_fill [$fill_inst getName]
            odb::dbInst_destroy $fill_inst
        } else {
            lappend kept $fill
        }
    }
    set row_fill($y) $kept
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "eco place: %s at (%.2f, %.2f), %.2f um from its target" $name [expr {$x / 1000.0}] \
        [expr {$y / 1000.0}] [expr {(abs($x - $tx) + abs($y - $ty)) / 1000.0}]]
    incr placed_count
}

# Legalized alone: every other cell is locked meanwhile
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $eco_cells [$inst getName]] >= 0} continue
    if {[$inst getPlacementStatus] in {PLACED FIRM}} {
        lappend locked [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach item $locked {
    [lindex $item 0] setPlacementStatus [lindex $item 1]
}
check_placement -verbose -report_file_name $out/placement.rpt

# The rest of the freed sites take fill again, and the new cells their supplies
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
global_connect

set file [open $out/fill_removed.txt w]
puts $file [join $removed_fill \n]
close $file
puts "eco place: $placed_count cells placed, [llength $removed_fill] fill cells gave way"
write_db $out/$top.odb
write_def $out/$top.def
