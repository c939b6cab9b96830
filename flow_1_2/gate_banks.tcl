# Wide banks of the inferred gates, and the largest unit gate's registers, shared out between copies of their gate

source flow/config.tcl
source flow/libraries.tcl
set out build/flow/place

read_db $out/$top.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A bank's registers share an enable, not a place. A gate whose registers span more than this (half the
# perimeter of their box) drives enough wire to break the clock-pin slew limit at tt and comes up to 0.15 ns
# later than a compact bank's gate, so the bank is halved along its longer side until each part fits, and
# each part gets a copy of the gate on the same clock, enable and test enable.
set bank_limit_um 100

# The decoder's metric registers, 1,184 behind one unit gate, needed a tree one stage deeper than any tap's and
# set the clock's insertion. A unit gate with more registers than this is copied in the same way.
if {![info exists unit_limit]} { set unit_limit 600 }

proc pin_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

proc span {iterms} {
    set xs [lmap iterm $iterms { lindex [pin_place $iterm] 0 }]
    set ys [lmap iterm $iterms { lindex [pin_place $iterm] 1 }]
    list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc parts {iterms {span_limit 100} {count_limit 1000000}} {
    lassign [span $iterms] width height
    if {($width + $height <= $span_limit && [llength $iterms] <= $count_limit) || [llength $iterms] < 2} {
        return [list $iterms]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set ordered [lsort -real -command [list apply {{axis a b} {
        expr {[lindex [pin_place $a] $axis] < [lindex [pin_place $b] $axis] ? -1 : 1}
    }} $axis] $iterms]
    set half [expr {[llength $ordered] / 2}]
    concat [parts [lrange $ordered 0 [expr {$half - 1}]] $span_limit $count_limit] \
        [parts [lrange $ordered $half end] $span_limit $count_limit]
}

proc place_at_median {inst iterms} {
    set xs [lsort -real [lmap iterm $iterms { lindex [pin_place $iterm] 0 }]]
    set ys [lsort -real [lmap iterm $iterms { lindex [pin_place $iterm] 1 }]]
    set middle [expr {[llength $xs] / 2}]
    set master [$inst getMaster]
    $inst setLocation [expr {round([lindex $xs $middle] * $::dbu - [$master getWidth] / 2.0)}] \
        [expr {round([lindex $ys $middle] * $::dbu - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
}

set gates [lmap inst [$block getInsts] {
    if {[string match *dlclkp* [[$inst getMaster] getName]]} { set inst } else continue
}]

set file [open $out/gate_banks.tsv w]
puts $file "gate\tregisters\tparts"
set copies 0
foreach gate $gates {
    set loads [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[string match *.u_cell [$gate getName]]} {
        set banks [parts $loads 1000000 $unit_limit]
    } else {
        set banks [parts $loads $bank_limit_um]
    }
    puts $file [join [list [$gate getName] [llength $loads] [llength $banks]] \t]
    place_at_median $gate [lindex $banks 0]
    set index 0
    foreach bank [lrange $banks 1 end] {
        incr index
        if {[regexp {^(.*)\.u_cell$} [$gate getName] -> unit]} {
            set name "${unit}_copy$index.u_cell"
        } else {
            set name "[$gate getName]_copy$index"
        }
        set copy [odb::dbInst_create $block [$gate getMaster] $name]
        foreach pin {CLK GATE SCE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block [string map {. _} $name]_gclk]
        [$copy findITerm GCLK] connect $net
        foreach iterm $bank {
            $iterm disconnect
            $iterm connect $net
        }
        place_at_median $copy $bank
        incr copies
    }
}
close $file
global_connect

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose -report_file_name $out/gate_banks_placement.rpt
puts "gate banks: [llength $gates] gates, $copies copies"

write_db $out/$top.odb
write_def $out/$top.def
write_verilog $out/$top.v
