# Synthesis of crx_top for release 1.5 with gatesyn: release 1.4's, a new layout of the 1.5 RTL. Each REVISION bit is a
# black box, which the layout makes a tie cell of its name.

source flow/config.tcl
source flow_1_2/config.tcl
source flow_1_3/config.tcl
set out $::env(SYNTH_OUT)
file mkdir $out

read_liberty $slow_lib
foreach lib $macro_libs {
    read_liberty $lib
}
read_lef $tech_lef $cell_lef {*}$macro_lefs
set_thread_count $::env(SYNTH_THREADS)

# Scan flops and lockup latches come from the flow; clock gates from the RTL's unit gates and from inference.
set_dont_use $synth_dont_use_cells

read_rtl -top $top -parameter ACS_COUNT=$::env(ACS_COUNT) -blackbox crx_revision_one -blackbox crx_revision_zero \
    $::env(SYNTH_FILES)

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells $clock_gate_cell -min_bits $clock_gate_min_bits -max_bits $clock_gate_max_bits \
    -not_behind_gates -except $clock_gate_except

read_sdc -read_dir /opt/signoff $func_sdc

synthesize -stages $out/stages
write_hints $out/hints

write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.rpt
report_estimate > $out/estimate.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/timing.rpt

set cells 0
set cell_area 0.0
set macros 0
set macro_area 0.0
foreach cell [get_cells *] {
    # The REVISION boxes have no Liberty model; the layout counts their tie cells
    if {[get_property $cell area] eq ""} continue
    if {[get_property $cell is_macro]} {
        incr macros
        set macro_area [expr {$macro_area + [get_property $cell area]}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + [get_property $cell area]}]
    }
}
set file [open $out/cells.txt w]
puts $file $cells
close $file
set file [open $out/area.json w]
puts $file [format {{"cells": %d, "cell_area_um2": %.2f, "macros": %d, "macro_area_um2": %.2f, "acs_count": %d}} \
    $cells $cell_area $macros $macro_area $::env(ACS_COUNT)]
close $file
