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
# them in the first 1.5 layout. Each output gets a met1 blockage the size of one mcon landing's met1 pad, from which
# the router keeps the layer's spacing. The landing is the spot of the output's li1 farthest from the cell's other
# pins, so that the blockage stays off the pins that the tie net reaches, and at least a pad and that spacing inside
# the cell's sides: blockages that reached the edge shut in 41 pins of neighbouring cells, and the router did not close.
set met1 [[$db getTech] findLayer met1]
set mcon_half 85
set pad_half {145 115}
set li1_space 170
set met1_space 140

proc box_gap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {max(0, max($bx0 - $ax1, $ax0 - $bx1))}]
    set dy [expr {max(0, max($by0 - $ay1, $ay0 - $by1))}]
    expr {hypot($dx, $dy)}
}

proc master_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach box [$master getObstructions] {
        lappend shapes [list {} [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $shapes
}

# Centre of the best landing on an output, in the master's coordinates
proc best_landing {master pin} {
    lassign $::pad_half pad_x pad_y
    set shapes [master_shapes $master]
    set best {}
    set best_score -1e9
    foreach shape $shapes {
        lassign $shape name layer x0 y0 x1 y1
        if {$name ne $pin || $layer ne "li1"} continue
        set left [expr {max($x0 + $::mcon_half, $pad_x + $::met1_space)}]
        set right [expr {min($x1 - $::mcon_half, [$master getWidth] - $pad_x - $::met1_space)}]
        for {set x $left} {$x <= $right} {incr x 10} {
            for {set y [expr {$y0 + $::mcon_half}]} {$y <= $y1 - $::mcon_half} {incr y 10} {
                set cut [list [expr {$x - $::mcon_half}] [expr {$y - $::mcon_half}] [expr {$x + $::mcon_half}] [expr {$y + $::mcon_half}]]
                set pad [list [expr {$x - $pad_x}] [expr {$y - $pad_y}] [expr {$x + $pad_x}] [expr {$y + $pad_y}]]
                set score 1e9
                foreach other $shapes {
                    lassign $other other_name other_layer
                    if {$other_name eq $pin} continue
                    if {$other_layer eq "li1"} {
                        set score [expr {min($score, [box_gap $cut [lrange $other 2 5]] - $::li1_space)}]
                    } elseif {$other_layer eq "met1"} {
                        set score [expr {min($score, [box_gap $pad [lrange $other 2 5]] - $::met1_space)}]
                    }
                }
                if {$score > $best_score} {
                    set best_score $score
                    set best [list $x $y]
                }
            }
        }
    }
    if {$best_score < 0} { error "spares: no clear mcon landing on [$master getName]/$pin" }
    return $best
}

set landings {}
set blockages 0
foreach spare $spare_cells {
    set inst [$block findInst [lindex $spare 0]]
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || [$iterm getNet] ne "NULL"} continue
        set key [$master getName]/$pin
        if {![dict exists $landings $key]} { dict set landings $key [best_landing $master $pin] }
        lassign [dict get $landings $key] x y
        set width [$master getWidth]
        set height [$master getHeight]
        switch [$inst getOrient] {
            R0 {}
            MX { set y [expr {$height - $y}] }
            MY { set x [expr {$width - $x}] }
            R180 { set x [expr {$width - $x}]; set y [expr {$height - $y}] }
            default { error "spares: [$inst getName] has orientation [$inst getOrient]" }
        }
        set origin [$inst getBBox]
        set x [expr {[$origin xMin] + $x}]
        set y [expr {[$origin yMin] + $y}]
        lassign $pad_half pad_x pad_y
        odb::dbObstruction_create $block $met1 [expr {$x - $pad_x}] [expr {$y - $pad_y}] [expr {$x + $pad_x}] [expr {$y + $pad_y}]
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
