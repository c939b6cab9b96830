# Metal-only ECO: the plan's connections on the routed database, and the changed nets without their wires

source flow/config.tcl
source flow/corners.tcl
set folder $::env(METAL_ECO_EDIT)
set plan $::env(METAL_ECO_PLAN)

read_db $::env(METAL_ECO_START)
set block [ord::get_db_block]

proc placements {block} {
    set found {}
    foreach inst [$block getInsts] {
        lappend found [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return [lsort -index 0 $found]
}
set before [placements $block]

source $plan/edit.tcl

# Connections only: every cell keeps its master and place
if {[placements $block] ne $before} {
    error "metal eco edit: the edit changed cells or their places"
}

set file [open $plan/touched.txt]
set touched [split [string trim [read $file]] \n]
close $file
set destroyed 0
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "metal eco edit: no net $name" }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "metal eco edit: wires of $destroyed of [llength $touched] changed nets removed"

write_def $folder/unrouted.def
