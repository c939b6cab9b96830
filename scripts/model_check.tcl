# Worst port slack per interface of crx_top at one corner, on the routed block or on its timing model in a wrapper

source flow/config.tcl
set side $::env(CHECK_SIDE)
set corner $::env(CHECK_CORNER)
set reference_table $::env(CHECK_REFERENCE)
set out $::env(CHECK_OUT)
file delete $out

read_liberty $kit_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib $macro_libs {
    read_liberty $lib
}

if {$side eq "block"} {
    file delete $reference_table
    set spef [string map [list CORNER $corner] $::env(CHECK_SPEF)]
    read_db $::env(CHECK_DB)
    set ::clock_tree_built 1
    read_sdc $func_sdc
    read_spef $spef

    # Reference of the port budgets
    # Each AXI budget counts from the clock at one register near the mean arrival, its late arrival for a launch
    # and its early one for a capture. Both go to the wrapper, and the mean to the table.
    set file [open $reference_table.part w]
    puts $file "clock\tmean_ns\treference_pin\tlate_ns\tearly_ns"
    foreach {clock words} [list clk_core $core_outside clk_ctl $ctl_outside] {
        set pin [lindex $words [expr {[lsearch -exact $words -reference_pin] + 1}]]
        puts $file [format "%s\t%.4f\t%s\t%.4f\t%.4f" $clock [mean_clock_arrival $clock] [get_full_name $pin] \
            [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
    puts $file "# end 2 clocks, $corner"
    close $file
    file rename -force $reference_table.part $reference_table
    set inputs "$::env(CHECK_DB), parasitics from $spef"
} elseif {$side eq "wrapper"} {
    set model $::env(CHECK_MODEL)
    set wrapper $::env(CHECK_WRAPPER)
    read_liberty $model
    read_verilog $wrapper
    link_design ${top}_wrapper

    # Reference registers of the block
    set file [open $reference_table]
    set lines [split [string trim [read $file]] \n]
    close $file
    if {[lindex $lines end] ne "# end 2 clocks, $corner"} {
        error "$reference_table is cut short or of another corner"
    }
    set reference {}
    foreach line [lrange $lines 1 end-1] {
        lassign [split $line \t] clock mean pin late early
        dict set reference $clock [list $early $late]
    }

    # Port budgets
    # In the block a budget counts from the reference register's late clock arrival for setup and from its early
    # one for hold. A virtual clock per real clock takes both as source latency, with the real clock's period,
    # waveform and uncertainty. A waveform shifted by the mean arrival alone left the AXI inputs up to 0.2 ns
    # optimistic at ss_100C_1v60.
    proc at_mean_arrival {clock} {
        lassign [dict get $::reference $clock] early late
        set name ${clock}_outside
        if {![llength [get_clocks -quiet $name]]} {
            set real [lindex [get_clocks $clock] 0]
            set waveform [lmap edge [$real waveform] { sta::time_sta_ui $edge }]
            create_clock -name $name -period [get_property $real period] -waveform $waveform
            set_clock_latency -source -early $early [get_clocks $name]
            set_clock_latency -source -late $late [get_clocks $name]
            copy_uncertainty $clock $name
        }
        return [list -clock $name]
    }

    # OpenSTA keeps no uncertainty on a clock object, so it is read back from the constraints so far.
    proc copy_uncertainty {from to} {
        set sdc [file rootname $::out].uncertainty.sdc
        write_sdc $sdc
        set file [open $sdc]
        set text [read $file]
        close $file
        file delete $sdc
        set found [regexp -all -inline -line "^set_clock_uncertainty -(setup|hold) (\\S+) \\{?$from\\}?\$" $text]
        if {[llength $found] != 6} {
            error "no setup and hold uncertainty of $from in the constraints"
        }
        foreach {line check value} $found {
            set_clock_uncertainty -$check $value [get_clocks $to]
        }
    }

    # The constraints without their source line, since the sourced procedures would replace at_mean_arrival and look
    # for registers that the wrapper lacks
    set file [open $func_sdc]
    set constraints [lsearch -all -inline -not -regexp [split [read $file] \n] {^\s*source\s}]
    close $file
    set sdc [file rootname $out].sdc
    set file [open $sdc w]
    puts $file [join $constraints \n]
    close $file
    read_sdc $sdc
    set_propagated_clock [get_clocks {clk_core clk_ctl rx_clk}]
    set inputs "$model in $wrapper"
} else {
    error "CHECK_SIDE is block or wrapper, not $side"
}

# Port groups
# The scan ports have no budget in the functional model and stay out, as do the clocks and the mode pins.
set rx_lanes [get_ports {rx_data[*] rx_frame}]
set groups [list \
    rx_rise from $rx_lanes rise \
    rx_fall from $rx_lanes fall \
    axis_in from [get_ports m_axis_tready] {} \
    axis_out to [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tid[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}] {} \
    axil_in from [get_ports -filter "direction == input" s_axil_*] {} \
    axil_out to [get_ports -filter "direction == output" s_axil_*] {} \
    irq to [get_ports irq] {} \
    resets from [get_ports {rst_core_n rst_ctl_n rst_rx_n}] {}]
set left_out [get_ports {clk_core clk_ctl rx_clk scan_en test_mode scan_in[*] scan_out[*]}]

set grouped [lmap port $left_out { get_full_name $port }]
foreach {group way ports edge} $groups {
    foreach port $ports {
        lappend grouped [get_full_name $port]
    }
}
foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_full_name $port] ni $grouped} {
        error "port [get_full_name $port] is in no group"
    }
}

# Worst slack of the paths from or to the ports, with the ports that have any path. The worst path is reported
# again for its capture edge and its clock reconvergence credit, which the path end objects do not give.
# A path that ends at a pin whose only arc case analysis turns off, such as the mode multiplexer of a reset
# synchronizer under a reset pin's max delay, checks no clock edge, and no model can hold it: such paths are left
# out on both sides.
proc worst {way ports edge delay} {
    set edge_filter [expr {$edge eq "" ? "" : [list -${edge}_to [get_clocks rx_clk]]}]
    set best ""
    set timed 0
    foreach port $ports {
        set paths [find_timing_paths -$way $port {*}$edge_filter -path_delay $delay -group_path_count 200 -endpoint_path_count 1]
        set clocked 0
        foreach path $paths {
            if {[get_property $path endpoint_clock] eq ""} continue
            set clocked 1
            set slack [get_property $path slack]
            if {$best eq "" || $slack < [lindex $best 0]} {
                set best [list $slack $port [get_property $path startpoint] [get_property $path endpoint]]
            }
        }
        incr timed $clocked
    }
    if {$best eq ""} {
        return [list none $timed - - - -]
    }
    lassign $best slack port start_pin end_pin
    set start [get_full_name $start_pin]
    set end [get_full_name $end_pin]
    set ends [expr {$way eq "from" ? [list -to $end_pin] : [list -from $start_pin]}]

    with_output_to_variable text [list report_checks -$way $port {*}$ends {*}$edge_filter -path_delay $delay -format json \
        -group_path_count 1 -endpoint_path_count 1]
    set detail ""
    foreach check [lrange [split [string map [list {"type":} \x01] $text] \x01] 1 end] {
        if {![regexp {"slack": ([-+0-9.e]+)} $check -> seconds] || ![regexp {"crpr": ([-+0-9.e]+)} $check -> credit]} {
            error "no slack or crpr in the report of $delay paths of [get_full_name $port]"
        }
        set capture -
        regexp {"target_clock_edge": "(\w+)"} $check -> capture
        if {$detail eq "" || $seconds < [lindex $detail 0]} {
            set detail [list $seconds $credit $capture]
        }
    }
    # The report gives four digits.
    if {$detail eq "" || abs([lindex $detail 0] * 1e9 - $slack) > 0.001 + abs($slack) * 0.0005} {
        error "the report of $delay paths of [get_full_name $port] does not give the worst slack $slack"
    }
    lassign $detail seconds credit capture
    if {$edge ne "" && $capture ne $edge} {
        error "the worst $delay path of [get_full_name $port] on the $edge edge is captured on the $capture edge"
    }
    return [list [format %.4f $slack] $timed [format %.4f [expr {$credit * 1e9}]] $capture $start $end]
}

proc write_table {path side corner inputs} {
    set file [open $path.part w]
    puts $file "group\tcheck\tports\tslack_ns\ttimed_ports\tcrpr_ns\tcapture_edge\tstartpoint\tendpoint"
    set count 0
    foreach {group way ports edge} $::groups {
        foreach {check delay} {setup max hold min} {
            puts $file [join [list $group $check [llength $ports] {*}[worst $way $ports $edge $delay]] \t]
            incr count
        }
    }
    puts $file "# end $count rows, $side, $corner, $inputs"
    close $file
    file rename -force $path.part $path
}

write_table $out $side $corner $inputs

# The block as a model can show it
# Two parts of the block's own timing have no place in a model. The output budgets count from a register whose
# clock shares the tree with the launching register, and that credit goes with clock reconvergence pessimism off.
# The reset pins' bound ignores the capture clock's latency, while a model's setup arc nets the latency inside
# the block off, so the bound is taken from the capture edge here, on both sides.
set reset_inputs [get_ports {rst_core_n rst_ctl_n rst_rx_n}]
unset_path_exceptions -from $reset_inputs
set_max_delay 13.333 -from $reset_inputs
set_false_path -hold -from $reset_inputs
if {$side eq "block"} {
    set sta_crpr_enabled 0
    write_table $::env(CHECK_LIKE) block_as_model $corner $inputs
} else {
    write_table $::env(CHECK_LIKE) wrapper_as_model $corner $inputs
}
