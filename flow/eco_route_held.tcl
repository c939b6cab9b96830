# Release 1.1: routing of the touched nets alone, every other net held as special wires

source flow/config.tcl
source flow/corners.tcl
set out build/eco/route

read_def $out/held.def
read_modes func
source $rc_settings
set_routing_layers -signal $signal_layers -clock $clock_layers

# The same global-route adjustments as the 1.0 layout
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

global_route -guide_file $out/route.guide -congestion_iterations 50 -congestion_report_file $out/congestion.rpt -verbose
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
check_antennas -report_file $out/antenna.rpt

write_def $out/routed_held.def
