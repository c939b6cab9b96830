# Sizing recovery on the routed layout: cells with slack to spare take a smaller size, the groups of inferred
# gates are set again on the routed wires, and the router redoes the nets of every cell that changed

source flow/config.tcl
source flow/corners.tcl
source flow/timing_report.tcl
set out build/flow/recover
file mkdir $out

read_db build/flow/route/$top.odb
read_modes
foreach scene [lmap scene [sta::scenes] { $scene name }] {
    regexp {^[a-z]+_(.*)$} $scene -> corner
    read_spef -corner $scene build/flow/final/$top.$corner.spef
}
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Kept as built
# The clock trees with their padding, the hold buffers, the port buffers, the scan_en tree and the rx capture
# flops keep their cells, so that the tree, hold at ff, the port budgets and the capture window stay as routed.
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^(clock_|clkbuf_|rx_clock_|hold|input|output|scan_|antbuf|u_capture\.)} $name]
            || [regexp {dlclkp|dlx|clkbuf|clkinv|clkdly|diode} $master]} {
        $inst setDoNotTouch 1
    }
}
foreach port {rx_data[0] rx_data[1] rx_data[2] rx_data[3] rx_frame} {
    set net [[$block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        [$iterm getInst] setDoNotTouch 1
    }
}

# Recovery
# Each logic cell whose output has this much setup slack in every scene, and this much hold slack, takes the next
# smaller size of its kind. With 1 ns of slack as the floor the cells on a path together lost up to 2.3 ns and
# setup failed; 3 ns left the worst path 0.46 ns. Only cells with sharp edges at every load and none at an SRAM
# take part, since the nets of resized cells are routed again and came out up to 0.1 ns slower at the 1 ns slew
# limit than on their old wires. The steps back from that are taken in order of the cell's slack, least first, until setup keeps the
# margin in every scene, hold keeps its own at ff and no slew or capacitance limit is broken.
set setup_floor 3.0
set hold_floor 0.3
set slew_ceiling 0.35
set setup_margin 0.4
set hold_margin 0.05

set sizes {}
foreach cell [get_lib_cells sky130_fd_sc_hd__*] {
    set name [get_name $cell]
    if {[regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_(\d+)$} $name -> kind size]} {
        set barred 0
        foreach pattern $dont_use_cells {
            if {[string match $pattern $name]} { set barred 1 }
        }
        if {!$barred} { dict lappend sizes $kind $size }
    }
}

# Worst setup and hold slack over all scenes. The lockup latches borrow time, so their slack reads exactly zero
# whatever the logic before them does, and they are left out.
proc worst_slacks {} {
    set worst {}
    foreach delay {max min} {
        set slacks {}
        foreach scene [lmap scene [sta::scenes] { $scene name }] {
            with_output_to_variable text {
                report_checks -path_delay $delay -format end -group_path_count 20 -scene $scene -digits 4
            }
            foreach line [split $text \n] {
                if {[regexp {^(\S+)\s.*\s(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> endpoint slack]
                        && ![string match scan_lockup* $endpoint]} {
                    lappend slacks $slack
                }
            }
        }
        if {![llength $slacks]} { error "recover: no timed endpoint found" }
        lappend worst [tcl::mathfunc::min {*}$slacks]
    }
    return $worst
}

# Pins over a slew or capacitance limit
proc limit_pins {} {
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+/\S+)\s.*VIOLATED} $line -> pin]} { dict set pins $pin 1 }
    }
    dict keys $pins
}

proc limits_broken {} {
    llength [lmap pin [limit_pins] { if {[dict exists $::allowed_pins $pin]} continue else { set pin } }]
}

# Drivers of the nets whose pins newly break a limit, and the cells one stage before them
proc limit_drivers {} {
    set drivers {}
    foreach pin [limit_pins] {
        if {[dict exists $::allowed_pins $pin]} continue
        set iterm [[ord::get_db_block] findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        dict set drivers [[$driver getInst] getName] 1
        # A slower slew also passes through the next cell, so the drivers of the driver's inputs count too.
        foreach input [[$driver getInst] getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            set above [[$input getNet] getFirstOutput]
            if {$above ne "NULL"} { dict set drivers [[$above getInst] getName] 1 }
        }
    }
    dict keys $drivers
}

# Two nets of the routed layout sit at the 1 ns slew limit, and the final stage's extraction put them a hair
# over it: they get their repair first.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
set allowed_pins {}
repair_design -slew_margin 5
set repaired [lmap inst [$block getInsts] { if {![dict exists $before [$inst getName]] ||
    [dict get $before [$inst getName]] ne [[$inst getMaster] getName]} { $inst getName } else continue }]
if {[limits_broken]} { error "recover: slew or capacitance limits broken after repair_design" }


lassign [worst_slacks] setup_before hold_before
set candidates {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_(\d+)$} $master -> kind size]} continue
    if {[regexp {^sky130_fd_sc_hd__(s?df|dl|conb|tap|fill|decap|diode)} $master]} continue
    if {![dict exists $sizes $kind]} continue
    set smaller [lmap other [lsort -integer [dict get $sizes $kind]] { if {$other < $size} { set other } else continue }]
    if {![llength $smaller]} continue
    set output [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
    if {$output eq ""} continue
    set pin [get_pins "[$inst getName]/[[$output getMTerm] getName]"]
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack < $setup_floor} continue
    set early [get_property $pin slack_min]
    if {$early ne "" && $early < $hold_floor} continue
    set sharp 1
    foreach load [[$output getNet] getITerms] {
        if {[[$load getInst] isBlock] || [[[$load getInst] getMaster] isBlock]} { set sharp 0; break }
        set slew [get_property [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"] slew_max]
        if {$slew ne "" && $slew > $slew_ceiling} { set sharp 0; break }
    }
    if {!$sharp} continue
    lappend candidates [list $slack [$inst getName] $master ${kind}_[lindex $smaller end]]
}
set candidates [lsort -real -index 0 $candidates]
foreach candidate $candidates {
    replace_cell [lindex $candidate 1] [lindex $candidate 3]
}

# Steps back: first the drivers of nets that now break a limit, then a share of the rest at a time, least
# slack first, until timing keeps its margins
set downsized {}
foreach candidate $candidates {
    dict set downsized [lindex $candidate 1] $candidate
}
for {set round 0} {$round < 20} {incr round} {
    set culprits [lmap name [limit_drivers] { if {[dict exists $downsized $name]} { set name } else continue }]
    if {![llength $culprits]} break
    foreach name $culprits {
        replace_cell $name [lindex [dict get $downsized $name] 2]
        dict unset downsized $name
    }
}
if {[limits_broken]} { error "recover: limits broken by cells that were not resized" }

# A smaller cell must still give its loads sharp edges. One whose loads now see more than this goes back: the
# extraction after the reroute put such a net, a scan link from a buffer taken down to buf_1, at 1.05 ns against
# the 1 ns limit.
set downsized_slew_ceiling 0.6
foreach name [dict keys $downsized] {
    set output [lindex [lmap iterm [[$block findInst $name] getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
    foreach load [[$output getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set slew [get_property [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"] slew_max]
        if {$slew ne "" && $slew > $downsized_slew_ceiling} {
            replace_cell $name [lindex [dict get $downsized $name] 2]
            dict unset downsized $name
            break
        }
    }
}
set candidates [lmap candidate $candidates { if {[dict exists $downsized [lindex $candidate 1]]} { set candidate } else continue }]
set kept [llength $candidates]
while {$kept > 0} {
    lassign [worst_slacks] setup hold
    if {$setup >= min($setup_margin, $setup_before) && $hold >= min($hold_margin, $hold_before) && ![limits_broken]} break
    set back [expr {max(1, $kept / 10)}]
    for {set index [expr {[llength $candidates] - $kept}]} {$index < [llength $candidates] - $kept + $back} {incr index} {
        set candidate [lindex $candidates $index]
        replace_cell [lindex $candidate 1] [lindex $candidate 2]
    }
    incr kept -$back
}
lassign [worst_slacks] setup_after hold_after
puts [format "recover: %d of %d candidates smaller; worst setup %.3f -> %.3f ns, hold %.3f -> %.3f ns" \
    $kept [llength $candidates] $setup_before $setup_after $hold_before $hold_after]

# Cells are kept by name, since a new size makes the instance anew.
set resized $repaired
set file [open $out/resized.tsv w]
puts $file "instance\tbefore\tafter\tslack_ns"
foreach name $repaired {
    puts $file [join [list $name [expr {[dict exists $before $name] ? [dict get $before $name] : "-"}] \
        [[[$block findInst $name] getMaster] getName] repair] \t]
}
foreach candidate [lrange $candidates [expr {[llength $candidates] - $kept}] end] {
    lassign $candidate slack name master smaller
    lappend resized $name
    puts $file [join [list $name $master $smaller [format %.3f $slack]] \t]
}
close $file

source flow_1_2/clock_groups.tcl
set resized [lmap name [concat $resized $clock_changed] { set inst [$block findInst $name]; if {$inst eq "NULL"} continue; set inst }]

# Placement and wires of the resized cells
# Only resized cells may move while the placement is made legal again.
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $resized $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set touched {}
foreach inst $resized {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
global_route -start_incremental
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -bottom_routing_layer met1 -top_routing_layer met4
puts "recover: [dict size $touched] nets routed again"

# Fill and supplies as in the final stage
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

set file [open $out/recovered.txt w]
puts $file "resized\t[llength $resized]"
puts $file "nets\t[dict size $touched]"
close $file
write_def $out/routed.def
