# Release 1.1: the final database, DEF and netlist of the ECO, then extraction and the routed timing

source flow/config.tcl
source flow/corners.tcl
source flow/timing_report.tcl
source flow/clock_report.tcl
set out [expr {[info exists ::env(ECO_FINISH_OUT)] ? $::env(ECO_FINISH_OUT) : "build/eco/final"}]
file mkdir $out

read_def [expr {[info exists ::env(ECO_FINISH_DEF)] ? $::env(ECO_FINISH_DEF) : "build/eco/route/$top.def"}]
set block [ord::get_db_block]
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

check_placement -verbose -report_file_name $out/placement.rpt

# The spliced wires against all others: the routing session saw the held wires only as special copies
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -check_only -output_drc $out/drc.rpt -bottom_routing_layer met1 -top_routing_layer met4
set faults [check_wiring]
if {$faults > 0} { error "eco finish: $faults wiring faults" }
set report [open $out/drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
if {$violations > 0} { error "eco finish: $violations routing violations, see $out/drc.rpt" }

# As in the 1.0 layout, the database and the DEF are written ahead of extraction, which drops the router's
# patches.
write_db $out/$top.odb
write_def $out/$top.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $out/$top.v

set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
foreach {corner rc} {ss_100C_1v60 max ff_n40C_1v95 min tt_025C_1v80 nom} {
    extract_parasitics -ext_model_file $rules.$rc.calibre
    write_spef $out/$top.$corner.spef
}

read_modes
foreach scene [lmap scene [sta::scenes] { $scene name }] {
    regexp {^[a-z]+_(.*)$} $scene -> corner
    read_spef -corner $scene $out/$top.$corner.spef
}

# Reports
report_timing_summary $out
set file [open $out/clocks.rpt w]
report_clock_arrival $file {func_ss_100C_1v60 func_ff_n40C_1v95}
close $file
report_design_area > $out/area.rpt
check_antennas -report_file $out/antenna.rpt

# The ECO's wires may not leave a slew, capacitance or fanout limit broken, which 1.0 met everywhere
set file [open $out/electrical.rpt]
set violations [regexp -all {VIOLATED} [read $file]]
close $file
if {$violations} {
    error "eco finish: $violations pins over their slew, capacitance or fanout limit, see $out/electrical.rpt"
}
