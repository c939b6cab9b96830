# Checks of a placed stage in one mode: constraints, macros and supplies

source flow/config.tcl
source flow/libraries.tcl
set stage $::env(CHECK_STAGE)
set mode $::env(CHECK_MODE)
set out build/flow/check
file mkdir $out

# CHECK_DEF names a layout to read in place of the stage's database
if {[info exists ::env(CHECK_DEF)]} {
    read_def $::env(CHECK_DEF)
} else {
    read_db build/flow/$stage/$top.odb
}
set block [ord::get_db_block]
set faults {}

# Constraints that match nothing
# Every query of the SDC that names objects must find some; queries by -of_objects may come back empty.
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ::check_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [::check_COMMAND {*}$args]
        if {![llength $found] && "-quiet" ni $args && "-of_objects" ni $args} {
            lappend ::unmatched [list COMMAND {*}$args]
        }
        return $found
    }]
}
read_sdc [set ${mode}_sdc]
foreach query $::unmatched {
    lappend faults "constraint matches nothing: $query"
}

# Unconstrained endpoints, ports without delays, loops
source $rc_settings
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -multiple_clock -loops \
    -generated_clocks > $out/$mode.setup.rpt
# In shift mode the functional ports are static and bounded by set_max_delay alone, so ports without a delay and
# endpoints reached only from them are expected there: the rx capture flops, whose data comes straight from the
# lanes. Everything else is a fault in both modes, the scan ports and scan_en's loads included.
proc expected_in_shift {kind name} {
    switch $kind {
        input { return [expr {![string match scan_in* $name] && $name ne "scan_en"}] }
        output { return [expr {![string match scan_out* $name]}] }
        endpoint { return [string match {u_capture.*/D} $name] }
    }
    return 0
}

set file [open $out/$mode.setup.rpt]
set kind ""
set counts {}
foreach line [split [read $file] \n] {
    if {[regexp {^Warning: (.*)$} $line -> text]} {
        set kind other
        if {[string match "*input ports missing set_input_delay*" $text]} { set kind input }
        if {[string match "*output ports missing set_output_delay*" $text]} { set kind output }
        if {[string match "*unconstrained endpoints*" $text]} { set kind endpoint }
        if {$mode ne "shift" || $kind eq "other"} {
            lappend faults "check_setup: $text"
        }
    } elseif {$mode eq "shift" && $kind ne "other" && $kind ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
        if {![expected_in_shift $kind $name]} {
            lappend faults "check_setup: $kind $name has no constraint"
        }
    }
}
close $file

# Reset pins
# With test_mode low, rst_core_n and rst_ctl_n must reach nothing but the first stage of their clk_ctl
# synchronizers, and rst_rx_n nothing but the clears of the rx reset synchronizer. A path may also stop at a
# gate input whose arcs case analysis disables, as in the test-mode bypass. Any other endpoint is a fault, and
# so is a pin that reaches no synchronizer at all.
if {$mode eq "func"} {
    set reset_loads {
        rst_core_n {{u_csr.u_core_reset_sync.stage1*/D}}
        rst_ctl_n {{u_csr.u_ctl_reset_sync.stage1*/D}}
        rst_rx_n {{u_rx_reset_sync.stage1*/RESET_B} {u_rx_reset_sync.stage2*/RESET_B}}
    }
    set held {}
    with_output_to_variable disabled { report_disabled_edges }
    foreach line [split $disabled \n] {
        if {[regexp {^(\S+) (\S+) \S+ constant} $line -> inst pin] && ![string match */* $inst]} {
            dict set held $inst/$pin 1
        }
    }
    set file [open $out/$mode.resets.rpt w]
    foreach {port allowed} $reset_loads {
        set ends {}
        foreach path [find_timing_paths -from [get_ports $port] -path_delay max -unconstrained \
                -group_path_count 100000 -endpoint_path_count 1] {
            lappend ends [get_full_name [get_property $path endpoint]]
        }
        set ends [lsort -unique $ends]
        puts $file "$port: [llength $ends] endpoints"
        set synchronized 0
        set stray 0
        foreach name $ends {
            set known 0
            foreach pattern $allowed {
                if {[string match $pattern $name]} { set known 1 }
            }
            if {$known} {
                puts $file "  $name"
                incr synchronized
            } elseif {[dict exists $held $name]} {
                puts $file "  $name (held by case analysis)"
            } else {
                puts $file "  $name (not a synchronizer stage)"
                incr stray
                if {$stray <= 20} {
                    lappend faults "reset $port reaches $name"
                }
            }
        }
        if {$stray > 20} {
            lappend faults "reset $port reaches [expr {$stray - 20}] more endpoints (see $out/$mode.resets.rpt)"
        }
        if {!$synchronized} {
            lappend faults "reset $port reaches none of its synchronizer stages"
        }
    }
    close $file
}

# Unclocked registers
# Port 1 of an SRAM that only uses port 0 has its clock tied low, as the plan says, and so has every spare flop
# (a top-level instance named spare_*); those pins are listed in the report and are no fault here. Any other
# unclocked register is.
check_setup -verbose -no_clock > $out/$mode.clocks.rpt
set file [open $out/$mode.clocks.rpt]
foreach line [split [read $file] \n] {
    if {[regexp {^\s+(\S+)/(\S+)$} $line -> owner pin]} {
        set inst [$block findInst $owner]
        if {$pin eq "clk1" && $inst ne "NULL" && [[$inst getMaster] isBlock]} continue
        if {[string match spare_* $owner]} continue
        lappend faults "unclocked: $owner/$pin"
    }
}
close $file

# Macros
set core [$block getCoreArea]
set grid [expr {round(0.005 * [$block getDbUnitsPerMicron])}]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            lappend faults "macros $name and $other overlap"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Supplies
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
            if {$open_supplies <= 20} {
                lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $out/$net.grid.rpt} message]} {
        lappend faults "grid $net: $message"
    }
}

set file [open $out/$mode.rpt w]
puts $file "$stage, $mode mode: [llength $faults] faults"
foreach fault $faults {
    puts $file $fault
}
close $file
if {[llength $faults]} {
    puts "checks: [llength $faults] faults in $stage, $mode mode (see $out/$mode.rpt)"
    exit 1
}
puts "checks: $stage, $mode mode clean"
