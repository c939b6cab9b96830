# Clock arrival at every sink of a database with its clock tree, at one corner

source flow/config.tcl
set database $::env(CHECK_DB)
set corner $::env(CHECK_CORNER)
set spef [string map [list CORNER $corner] $::env(CHECK_SPEF)]
set out $::env(CHECK_OUT)
file delete $out

# Cells of the corner
# The SRAMs have a typical view only, which stands in at both corners.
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
set block [ord::get_db_block]

# Propagated clocks
# Insertion is measured with the constraints' derates, late on the late arrival and early on the early one, as the
# sign-off's OCV times it. The arrivals without derates follow for the plan's stage budget.
read_sdc $func_sdc
set_propagated_clock [all_clocks]
if {$spef ne ""} {
    read_spef $spef
} else {
    source $rc_settings
    set_routing_layers -signal $signal_layers -clock $clock_layers
    estimate_parasitics -placement
}

# The derates as the constraints set them, for the report to check that they were in force
set file [open $func_sdc]
set derates [lsearch -all -inline -regexp [split [read $file] \n] {^\s*set_timing_derate\s}]
close $file

# Sinks
# Every register, latch and SRAM clock pin that a clock reaches, by the rising transition at the pin. Behind an
# inverter that transition comes from the clock's falling edge, which is then taken off the arrival.
set sinks {}
foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} continue
    lappend sinks $pin [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
}
unset_timing_derate
set file [open $out.part w]
foreach line $derates {
    puts $file "# derate: [string trim $line]"
}
puts $file "clock\tperiod_ns\tpin\tmaster\tkind\tedge\tlate_ns\tearly_ns\traw_late_ns\traw_early_ns"
set count 0
foreach {pin late_arrival early_arrival} $sinks {
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    set master [$inst getMaster]
    set kind [expr {[$master isBlock] ? "macro" : "register"}]
    set raw_late [get_property $pin arrival_max_rise]
    set raw_early [get_property $pin arrival_min_rise]
    foreach clock [get_property $pin clocks] {
        set period [get_property $clock period]
        set edge rise
        set offset 0.0
        if {$raw_late >= $period / 2.0} {
            set edge fall
            set offset [expr {$period / 2.0}]
        }
        puts $file [format "%s\t%.3f\t%s\t%s\t%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f" [get_name $clock] $period \
            [get_full_name $pin] [$master getName] $kind $edge [expr {$late_arrival - $offset}] \
            [expr {$early_arrival - $offset}] [expr {$raw_late - $offset}] [expr {$raw_early - $offset}]]
        incr count
    }
}

# Parasitics
# A SPEF that leaves out part of what is measured would time it with ideal wires, so that stops the run.
if {$spef ne ""} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set bare {}
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        set object [expr {[string first / $name] >= 0 ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
        if {![llength $object] || [llength [get_property $object clocks]]} {
            lappend bare $name
        }
    }
    if {[llength $bare]} {
        error "[llength $bare] drivers in the clock network have no parasitics in $spef, for example [lrange $bare 0 4]"
    }
}

puts $file "# end $count sinks, $corner, $database, [expr {$spef ne "" ? "parasitics from $spef" : "parasitics estimated from placement"}]"
close $file
file rename -force $out.part $out
