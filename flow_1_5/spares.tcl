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
puts $file "other_cells_moved $moved"
puts $file [format "seconds_total %.1f" [expr {([clock milliseconds] - $start) / 1000.0}]]
close $file
puts "spares: [llength $spare_cells] cells on [llength $tie_nets] tie nets, nothing else moved"
