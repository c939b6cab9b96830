# Metal-only ECO: routing of the changed nets alone, every other net held as special wires

source flow/config.tcl
source flow/corners.tcl
set folder $::env(METAL_ECO_ROUTE)

read_def $folder/held.def
read_modes func
source $rc_settings
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set cells [llength [$block getInsts]]

# Global route, with the 1.0 layout's adjustments
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
global_route -guide_file $folder/route.guide -congestion_iterations 50 -congestion_report_file $folder/congestion.rpt

# Antennas by layer jumps alone. A metal-only change can place no diode, so a violation that jumpers leave is
# an error here rather than a repair.
repair_antennas -jumper_only
detailed_route -output_drc $folder/drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
set antennas [check_antennas -report_file $folder/antenna.rpt]

# Guards
set added [expr {[llength [$block getInsts]] - $cells}]
if {$added != 0} {
    error "metal eco route: the router added $added cells"
}
if {$antennas > 0} {
    error "metal eco route: $antennas antenna violations left, see $folder/antenna.rpt"
}

write_def $folder/routed_held.def
