# Release 1.1: the touched nets lose their wires, and the design goes out as DEF for the routing session

source flow/config.tcl
source flow/corners.tcl
set out build/eco/route
file mkdir $out

read_db [expr {[info exists ::env(ECO_ROUTE_DB)] ? $::env(ECO_ROUTE_DB) : "build/eco/place/$top.odb"}]
set block [ord::get_db_block]
source build/eco/netlist/lists.tcl

# Nets of cells added after the netlist edit, such as release 1.4's spare groups, route with the touched ones
if {[info exists ::env(ECO_ROUTE_EXTRA)]} {
    set file [open $::env(ECO_ROUTE_EXTRA)]
    lappend eco_touched {*}[split [string trim [read $file]] \n]
    close $file
}

set destroyed 0
foreach name $eco_touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco route: no net $name" }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "eco route: wires of $destroyed of [llength $eco_touched] touched nets removed"

set file [open $out/touched.txt w]
puts $file [join $eco_touched \n]
close $file
write_def $out/unrouted.def
