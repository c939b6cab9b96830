# Clock sinks of the placed block for release 1.3's tree

source flow_1_2/clock_sinks.tcl

# SRAM gates
# An RTL gate whose clock output drives a macro pin stands in for that pin. It is planned on a tap at the pin's
# place, as the pin was, and never as a unit gate on a quarter's gate driver.
set sram_gates {}
foreach inst [$block getInsts] {
    if {![string match *dlclkp* [[$inst getMaster] getName]]} continue
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]} {
            dict set sram_gates [$inst getName] [pin_centre $load]
        }
    }
}

set file [open $out/sinks.tsv]
set rows [split [string trimright [read $file] \n] \n]
close $file
set file [open $out/sinks.tsv w]
set listed [open $out/sram_gates.tsv w]
puts $file [lindex $rows 0]
puts $listed "gate\tmacro_x\tmacro_y"
foreach row [lrange $rows 1 end] {
    set fields [split $row \t]
    if {[lindex $fields 0] eq "clk_core" && [dict exists $sram_gates [lindex $fields 1]]} {
        lassign [dict get $sram_gates [lindex $fields 1]] x y
        set fields [list clk_core [lindex $fields 1] CLK macro [format %.2f $x] [format %.2f $y] 1]
        puts $listed [join [list [lindex $fields 1] [format %.2f $x] [format %.2f $y]] \t]
    }
    puts $file [join $fields \t]
}
close $file
close $listed
if {[dict size $sram_gates] != 10} {
    error "clock sinks: [dict size $sram_gates] SRAM gates found, 10 expected"
}
