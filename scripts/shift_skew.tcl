# Shift-mode timing of the scan chains with the scan clock skewed between the three clock pins, at one corner
#
# The shift constraints start scan_clk at clk_core, clk_ctl and rx_clk together. The SoC may skew it between the
# pins by up to CHECK_SKEW ns (the integration notes). The chains start and end on clk_core flops, and the scan
# ports are timed against clk_core's registers, so clk_core stays where it is: clk_ctl, rx_clk and both together
# are made that much late, then that much early, by source latency, and the chains' setup and hold are timed again.
# These six arrangements hold every pair of pins within the allowance at its extremes. Only scan paths count: the scan data pins of
# the scan flops, the lockup latches and the scan outputs. A functional data pin is not selected while scan_en is
# high, so its paths between domains do not shift.

source flow/config.tcl
set database $::env(CHECK_DB)
set corner $::env(CHECK_CORNER)
set spef [string map [list CORNER $corner] $::env(CHECK_SPEF)]
set skew $::env(CHECK_SKEW)
set out $::env(CHECK_OUT)
file delete $out

read_liberty $kit_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib $macro_libs {
    read_liberty $lib
}
if {[file extension $database] eq ".def"} {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
    read_def $database
} else {
    read_db $database
}

# The constraints of the mode, with their derates and uncertainty, on the built trees
set ::clock_tree_built 1
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
if {$spef ne ""} {
    read_spef $spef
} else {
    source $rc_settings
    set_routing_layers -signal $signal_layers -clock $clock_layers
    estimate_parasitics -placement
}

# Scan endpoints
set flops [get_pins -quiet */SCD]
set latches [get_pins -quiet scan_lockup_*/D]
set outputs [get_ports -quiet scan_out*]
if {![llength $flops] || ![llength $latches] || ![llength $outputs]} {
    error "scan endpoints missing: [llength $flops] scan data pins, [llength $latches] lockup latches, [llength $outputs] scan outputs"
}
set ends [concat $flops $latches $outputs]

# The links between domains: the scan data pin after each lockup latch, traced through the buffers that repair may
# put between them. The latch is held by the launching domain, so its own data pin is timed within one domain.
set links {}
foreach path [find_timing_paths -from [get_pins scan_lockup_*/Q] -path_delay max -group_path_count 1000 \
        -endpoint_path_count 1] {
    lappend links [get_property $path endpoint]
}
if {[llength $links] != [llength $latches]} {
    error "[llength $links] scan data pins after [llength $latches] lockup latches"
}

# Worst slack over the scan endpoints, with the endpoint. A check with no path at all cannot be judged.
proc worst {ends delay} {
    set paths [find_timing_paths -to $ends -path_delay $delay -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
    set best ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$best eq "" || $slack < [lindex $best 0]} {
            set best [list $slack [get_full_name [get_property $path endpoint]]]
        }
    }
    if {$best eq ""} {
        error "no $delay path to the scan endpoints"
    }
    return $best
}

set file [open $out.part w]
puts $file "clk_core_ns\tclk_ctl_ns\trx_clk_ns\tsetup_slack_ns\tsetup_endpoint\thold_slack_ns\thold_endpoint\tlink_setup_slack_ns\tlink_hold_slack_ns"
set count 0
foreach late {{0 0 0} {0 1 0} {0 -1 0} {0 0 1} {0 0 -1} {0 1 1} {0 -1 -1}} {
    set delays [lmap bit $late { expr {$bit * $skew} }]
    foreach port {clk_core clk_ctl rx_clk} delay $delays {
        set_clock_latency -source $delay [get_ports $port]
    }
    lassign [worst $ends max] setup setup_end
    lassign [worst $ends min] hold hold_end
    set link_setup [lindex [worst $links max] 0]
    set link_hold [lindex [worst $links min] 0]
    puts $file [format "%.3f\t%.3f\t%.3f\t%.4f\t%s\t%.4f\t%s\t%.4f\t%.4f" {*}$delays $setup $setup_end $hold $hold_end \
        $link_setup $link_hold]
    incr count
}

# scan_en against the edges at the clock pins
# With the pins in step again, scan_en is launched with no delay at each edge of the scan clock. The setup slack to
# the next edge of each kind gives how long before that edge scan_en must settle at its pin, and the hold slack
# after an edge, negated, how long it must stay.
foreach port {clk_core clk_ctl rx_clk} {
    set_clock_latency -source 0 [get_ports $port]
}
set enable [get_ports scan_en]
set_input_delay -clock scan_clk 0 $enable
set_input_delay -clock scan_clk -clock_fall 0 -add_delay $enable
set enable_net [get_nets -of_objects $enable]
set period [get_property [get_clocks scan_clk] period]

proc enable_worst {launch capture delay} {
    set clock [get_clocks scan_clk]
    set paths [find_timing_paths -${launch}_from $clock -through $::enable_net -${capture}_to $clock \
        -path_delay $delay -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
    set best ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$best eq "" || $slack < [lindex $best 0]} {
            set best [list $slack [get_full_name [get_property $path endpoint]]]
        }
    }
    if {$best eq ""} {
        error "no $delay path from scan_en launched on the $launch edge to a $capture edge"
    }
    return $best
}

lassign [enable_worst rise rise max] rise_setup rise_setup_end
lassign [enable_worst rise fall max] fall_setup fall_setup_end
lassign [enable_worst rise rise min] rise_hold rise_hold_end
lassign [enable_worst fall fall min] fall_hold fall_hold_end
puts $file [format "# scan_en\t%.4f\t%s\t%.4f\t%s\t%.4f\t%s\t%.4f\t%s" \
    [expr {$period - $rise_setup}] $rise_setup_end [expr {-$rise_hold}] $rise_hold_end \
    [expr {$period / 2.0 - $fall_setup}] $fall_setup_end [expr {-$fall_hold}] $fall_hold_end]
puts $file "# end $count arrangements, $corner, [llength $flops] scan data pins, [llength $latches] lockup latches,\
    [llength $links] scan data pins after them, [llength $outputs] scan outputs, $database, [expr {$spef ne "" ? "parasitics from $spef" : "parasitics estimated from placement"}]"
close $file
file rename -force $out.part $out
