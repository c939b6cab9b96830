# Clock sinks of the placed block for release 1.2's tree

source flow/clock_sinks.tcl

# The RTL's unit gates keep their own drivers beside the quarters. An inferred gate drives one bank of a few
# registers and stands in for a leaf buffer, so it is planned with the taps' sinks, weighted by its registers, and
# listed on its own to hang beside its tap. Gates of clk_ctl stay in its local tree.
set file [open $out/sinks.tsv]
set rows [split [string trimright [read $file] \n] \n]
close $file
set file [open $out/sinks.tsv w]
set gates [open $out/gate_sinks.tsv w]
puts $file [lindex $rows 0]
puts $gates [lindex $rows 0]
foreach row [lrange $rows 1 end] {
    set fields [split $row \t]
    if {[lindex $fields 0] eq "clk_core" && [lindex $fields 3] eq "gate" && ![string match *.u_cell [lindex $fields 1]]} {
        lset fields 3 leaf_gate
        puts $gates [join $fields \t]
    }
    puts $file [join $fields \t]
}
close $file
close $gates
