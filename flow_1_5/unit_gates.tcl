# Unit gates shared out again in compact banks, after the copies by count, each bank behind a clock buffer of its
# cluster's gate

source flow/config.tcl
source flow/libraries.tcl
set out build/flow/place

read_db $out/$top.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Copies made by count alone can gather a unit's control registers from across its whole area: a detector's
# detect gate of 102 registers spread over 450 by 600 um got a tree of six stages, 0.4 ns later than any other
# branch, and every other branch was padded up to it. Even a compact copy of 81 registers had three stages below
# its gate. Each unit gate's registers are therefore halved along the longer side of their box until each part
# has at most unit_bank registers within unit_span_um (half the perimeter of their box), a bank that one clock
# buffer drives without a tree of its own.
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

# The banks of each unit gate are gathered into clusters of at most cluster_banks banks whose middles lie within
# cluster_span_um (half the perimeter of their box). Each cluster has one gate, the gate itself for the first and
# a copy for each other, and the gate drives a clock buffer at each of its banks, which toggles only while the gate
# is open. Release-1.5c had a copy of the gate at each bank instead: 937 unit-gate clock pins, their 95 group
# drivers and 679 delay cells in front of them toggled on every core edge (about 11 mW at the workload), while
# the detectors' line gates, 529 of those copies, were open on about 0.6% of the edges. The buffer stands where
# the group driver's delay stood (flow_1_5/cts.tcl). A bank of more than six registers gets a clkbuf_8, which
# keeps its clock pins within the 150 ps slew limit at tt, where an sdlclkp_4 with 10 or 11 registers over 100 to
# 185 um reached 150 to 179 ps; a smaller bank gets a clkbuf_4.
set cluster_banks 4
set cluster_span_um 120

proc bank_middle {bank} {
    set xs [lsort -real [lmap iterm $bank { lindex [pin_place $iterm] 0 }]]
    set ys [lsort -real [lmap iterm $bank { lindex [pin_place $iterm] 1 }]]
    set middle [expr {[llength $xs] / 2}]
    list [lindex $xs $middle] [lindex $ys $middle]
}

# Clusters of banks, each bank as {middle iterms}, halved along the longer side of their middles' box
proc clusters {banks} {
    set xs [lmap bank $banks { lindex $bank 0 0 }]
    set ys [lmap bank $banks { lindex $bank 0 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $banks] < 2 || ([llength $banks] <= $::cluster_banks && $width + $height <= $::cluster_span_um)} {
        return [list $banks]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set ordered [lsort -real -index [list 0 $axis] $banks]
    set half [expr {[llength $ordered] / 2}]
    concat [clusters [lrange $ordered 0 [expr {$half - 1}]]] [clusters [lrange $ordered $half end]]
}

proc place_at {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {round($x * $::dbu - [$master getWidth] / 2.0)}] \
        [expr {round($y * $::dbu - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
}

proc new_net {name} {
    odb::dbNet_create $::block [string map {. _} $name]_gclk
}

set file [open $out/unit_gates.tsv w]
puts $file "gate\tregisters\tspan_um\tbanks\tclusters"
set copies 0
set buffers 0
foreach gate $gates {
    set gclk [[$gate findITerm GCLK] getNet]
    set loads [lmap iterm [$gclk getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {![llength $loads]} continue
    set banks [lmap bank [parts $loads] { list [bank_middle $bank] $bank }]
    set groups [clusters $banks]
    puts $file [join [list [$gate getName] [llength $loads] [format %.0f [half_perimeter $loads]] [llength $banks] \
        [llength $groups]] \t]
    if {[llength $banks] == 1} continue
    regexp {^(.*?)(?:_copy\d+)?\.u_cell$} [$gate getName] -> unit
    set first 1
    foreach group $groups {
        if {$first} {
            set cell $gate
            set net $gclk
            set first 0
        } else {
            set index [expr {[dict get $last $unit] + 1}]
            dict set last $unit $index
            set name "${unit}_copy$index.u_cell"
            set cell [odb::dbInst_create $block [$gate getMaster] $name]
            foreach pin {CLK GATE SCE} {
                [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [new_net $name]
            [$cell findITerm GCLK] connect $net
            incr copies
        }
        set xs [lsort -real [lmap bank $group { lindex $bank 0 0 }]]
        set ys [lsort -real [lmap bank $group { lindex $bank 0 1 }]]
        set middle [expr {[llength $xs] / 2}]
        place_at $cell [lindex $xs $middle] [lindex $ys $middle]
        foreach bank $group {
            lassign $bank place iterms
            set name "${unit}_bank$buffers"
            set master [expr {[llength $iterms] > 6 ? "sky130_fd_sc_hd__clkbuf_8" : "sky130_fd_sc_hd__clkbuf_4"}]
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
            [$buffer findITerm A] connect $net
            set bank_net [new_net $name]
            [$buffer findITerm X] connect $bank_net
            foreach iterm $iterms {
                $iterm disconnect
                $iterm connect $bank_net
            }
            place_at $buffer {*}$place
            incr buffers
        }
    }
}
close $file
global_connect

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose -report_file_name $out/unit_gates_placement.rpt
puts "unit gates: [llength $gates] gates, $copies copies for clusters of banks, $buffers bank buffers"

write_db $out/$top.odb
write_def $out/$top.def
write_verilog $out/$top.v
