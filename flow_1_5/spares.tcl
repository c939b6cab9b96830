# Release 1.5: spare cells in free sites of the detailed placement, tied, placed and kept, ahead of the clock trees

source flow/config.tcl
set out build/flow/spares
set start [clock milliseconds]

read_db build/flow/place/$top.odb
set db [ord::get_db]
set block [ord::get_db_block]
source $out/plan.tcl

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [concat [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# Spares, with the plan's DEF orientations in the database's terms
set orients {N R0 S R180 FN MY FS MX}
set tie_nets {}
set flops 0
foreach spare $spare_cells {
    lassign $spare name master_name x y orient net_name
    if {[$block findInst $name] ne "NULL"} { error "spares: $name is in the database already" }
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [dict get $orients $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM

    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
        lappend tie_nets $net_name
    }
    # The tie cell drives its group's net from LO, and every input of the others, clock pins included, sits on it.
    if {[string match *__conb_* $master_name]} {
        [$inst findITerm LO] connect $net
    } else {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
                $iterm connect $net
            }
        }
    }

    # Kept from sizing and removal by the later steps. The tree builder stops at a flop marked so, even one off the
    # clock, so the spare flops stay unmarked, and the repairs leave flops as they are anyway.
    if {[string match *__sdf* $master_name]} {
        incr flops
    } else {
        $inst setDoNotTouch 1
    }
}

# Landing spots on the open outputs
# An output stays open until an ECO needs it, so the router saw nothing there and ran other nets' met1 over eight of
# them in the first 1.5 layout. A met1 blockage over the middle of each output's widest li1 shape keeps one mcon
# landing, its met1 pad and the layer's spacing free.
set met1 [[$db getTech] findLayer met1]
set landing_half 300
set blockages 0
foreach spare $spare_cells {
    set inst [$block findInst [lindex $spare 0]]
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set origin [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || [$iterm getNet] ne "NULL"} continue
        set widest {}
        set widest_area 0
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "li1"} continue
                set area [expr {[$box getDX] * [$box getDY]}]
                if {$area > $widest_area} {
                    set widest_area $area
                    set widest [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        if {![llength $widest]} { error "spares: [$inst getName]/[[$iterm getMTerm] getName] has no li1 shape" }
        lassign $widest x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        switch [$inst getOrient] {
            R0 {}
            MX { set y [expr {$height - $y}] }
            MY { set x [expr {$width - $x}] }
            R180 { set x [expr {$width - $x}]; set y [expr {$height - $y}] }
            default { error "spares: [$inst getName] has orientation [$inst getOrient]" }
        }
        set x [expr {[$origin xMin] + $x}]
        set y [expr {[$origin yMin] + $y}]
        odb::dbObstruction_create $block $met1 [expr {$x - $landing_half}] [expr {$y - $landing_half}] \
            [expr {$x + $landing_half}] [expr {$y + $landing_half}]
        incr blockages
    }
}

add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

check_placement -verbose -report_file_name $out/placement.rpt

set moved 0
dict for {name place} $before {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [concat [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne $place} {
        puts "spares: $name moved or went missing"
        incr moved
    }
}
if {$moved} { error "spares: $moved other cells moved" }

write_db $out/$top.odb
write_def $out/$top.def

set file [open $out/summary.txt w]
puts $file "spares [llength $spare_cells]"
puts $file "spare_flops $flops"
puts $file "tie_nets [llength $tie_nets]"
puts $file "output_blockages $blockages"
puts $file "other_cells_moved $moved"
puts $file [format "seconds_total %.1f" [expr {([clock milliseconds] - $start) / 1000.0}]]
close $file
puts "spares: [llength $spare_cells] cells on [llength $tie_nets] tie nets, $blockages met1 blockages on open outputs, nothing else moved"
