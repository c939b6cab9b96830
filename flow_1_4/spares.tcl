# Release 1.4: spare cells in the fill of a routed database, placed and tied but not routed

source flow/config.tcl
set out $::env(SPARE_OUT)
file mkdir $out
set start [clock milliseconds]

read_db $::env(SPARE_DB)
set db [ord::get_db]
set block [ord::get_db_block]
source $::env(SPARE_PLAN)
set loaded [clock milliseconds]

# Fill of each row, and the place of every other cell
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
array set row_fill {}
set before {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $fill_cells} {
        lassign [$inst getLocation] x y
        lappend row_fill($y) [list $x [expr {$x + [$master getWidth]}] $inst]
    } else {
        dict set before [$inst getName] [concat [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
}

# Spares in place of the fill under them, the plan's DEF orientations in the database's terms
set orients {N R0 S R180 FN MY FS MX}
set removed 0
set tie_nets {}
foreach spare $spare_cells {
    lassign $spare name master_name x y orient net_name
    if {[$block findInst $name] ne "NULL"} { error "spares: $name is in the database already" }
    set master [$db findMaster $master_name]
    set x1 [expr {$x + [$master getWidth]}]
    set kept {}
    foreach fill $row_fill($y) {
        lassign $fill fill_x0 fill_x1 fill_inst
        if {$fill_x1 > $x && $fill_x0 < $x1} {
            odb::dbInst_destroy $fill_inst
            incr removed
        } else {
            lappend kept $fill
        }
    }
    set row_fill($y) $kept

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
    # Kept from sizing and removal by later steps. An ECO that rewires a spare clears this first.
    $inst setDoNotTouch 1
}

# Fill again in what the spares left, and supplies
proc fill_count {} {
    set count 0
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] in $::fill_cells} { incr count }
    }
    return $count
}
set fill_before [fill_count]
filler_placement $fill_cells
set fill_after [fill_count]
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

check_placement -verbose -report_file_name $out/placement.rpt

# Nothing else may have moved
set moved 0
dict for {name place} $before {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [concat [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne $place} {
        puts "spares: $name moved or went missing"
        incr moved
    }
}
if {$moved} { error "spares: $moved cells other than fill moved" }
set inserted [clock milliseconds]

write_db $out/$top.odb
write_def $out/$top.def

set file [open $out/summary.txt w]
puts $file "spares [llength $spare_cells]"
puts $file "tie_nets [llength $tie_nets]"
puts $file "fill_removed $removed"
puts $file "fill_added [expr {$fill_after - $fill_before}]"
puts $file "other_cells_moved $moved"
puts $file [format "seconds_read %.1f" [expr {($loaded - $start) / 1000.0}]]
puts $file [format "seconds_insert %.1f" [expr {($inserted - $loaded) / 1000.0}]]
puts $file [format "seconds_total %.1f" [expr {([clock milliseconds] - $start) / 1000.0}]]
close $file
puts "spares: [llength $spare_cells] cells on [llength $tie_nets] tie nets, $removed fill cells gave way,\
    [expr {$fill_after - $fill_before}] put back, nothing else moved"
