# Unit gates shared out again in compact banks, after the copies by count

source flow/config.tcl
source flow/libraries.tcl
set out build/flow/place

read_db $out/$top.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Copies made by count alone can gather a unit's control registers from across its whole area: a detector's
# detect gate of 102 registers spread over 450 by 600 um got a tree of six stages, 0.4 ns later than any other
# branch, and every other branch was padded up to it. Even a compact copy of 81 registers had three stages below
# its gate. Each unit gate is therefore halved along the longer side of its registers' box until each part has at
# most unit_bank registers within unit_span_um (half the perimeter of their box), and the gate then drives them
# itself, as an inferred gate drives its bank (flow_1_5/cts.tcl).
# An sdlclkp_4 with more than 11 registers broke the 150 ps clock-pin slew limit at tt (with 13 to 22, 149 to
# 221 ps typical), so a bank holds at most 11, and a larger set is cut into as few parts as that allows.
set unit_bank 11
set unit_span_um 150

proc pin_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

proc half_perimeter {iterms} {
    set xs [lmap iterm $iterms { lindex [pin_place $iterm] 0 }]
    set ys [lmap iterm $iterms { lindex [pin_place $iterm] 1 }]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc parts {iterms} {
    if {[llength $iterms] < 2 || ([llength $iterms] <= $::unit_bank && [half_perimeter $iterms] <= $::unit_span_um)} {
        return [list $iterms]
    }
    set xs [lmap iterm $iterms { lindex [pin_place $iterm] 0 }]
    set ys [lmap iterm $iterms { lindex [pin_place $iterm] 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set ordered [lsort -real -command [list apply {{axis a b} {
        expr {[lindex [pin_place $a] $axis] < [lindex [pin_place $b] $axis] ? -1 : 1}
    }} $axis] $iterms]
    set count [llength $ordered]
    set pieces [expr {max(2, ($count + $::unit_bank - 1) / $::unit_bank)}]
    set first [expr {max(1, $count * ($pieces / 2) / $pieces)}]
    concat [parts [lrange $ordered 0 [expr {$first - 1}]]] [parts [lrange $ordered $first end]]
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

# Unit gates and their copies, by unit, with the highest copy number so far. An SRAM gate drives one pin and
# never splits.
set gates {}
set last {}
foreach inst [$block getInsts] {
    if {![string match *dlclkp* [[$inst getMaster] getName]]} continue
    if {![regexp {^(.*?)(?:_copy(\d+))?\.u_cell$} [$inst getName] -> unit index]} continue
    lappend gates $inst
    if {$index eq ""} { set index 0 }
    if {![dict exists $last $unit] || [dict get $last $unit] < $index} { dict set last $unit $index }
}

set file [open $out/unit_gates.tsv w]
puts $file "gate\tregisters\tspan_um\tparts"
set copies 0
foreach gate $gates {
    set loads [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {![llength $loads]} continue
    set banks [parts $loads]
    puts $file [join [list [$gate getName] [llength $loads] [format %.0f [half_perimeter $loads]] [llength $banks]] \t]
    if {[llength $banks] == 1} continue
    regexp {^(.*?)(?:_copy\d+)?\.u_cell$} [$gate getName] -> unit
    place_at_median $gate [lindex $banks 0]
    foreach bank [lrange $banks 1 end] {
        set index [expr {[dict get $last $unit] + 1}]
        dict set last $unit $index
        set name "${unit}_copy$index.u_cell"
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
check_placement -verbose -report_file_name $out/unit_gates_placement.rpt
puts "unit gates: [llength $gates] gates, $copies copies in compact banks"

write_db $out/$top.odb
write_def $out/$top.def
write_verilog $out/$top.v
