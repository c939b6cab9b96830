# Hand-off views of the routed block

source flow/config.tcl
set out [expr {[info exists ::env(HANDOFF_OUT)] ? $::env(HANDOFF_OUT) : "build/handoff"}]
set final [expr {[info exists ::env(HANDOFF_FINAL)] ? $::env(HANDOFF_FINAL) : "build/flow/final"}]
set corner $::env(HANDOFF_CORNER)

# Timing model of one corner
# Each model is written in a session of its own, since with several corners loaded a model takes delays
# from the others. It comes from the constraints without set_driving_cell, which would otherwise count
# the clock port's driver into every arc.
if {$corner ne ""} {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
    read_liberty $kit_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
    foreach lib $macro_libs {
        read_liberty $lib
    }
    read_db $final/$top.odb

    set file [open $func_sdc]
    set constraints [lsearch -all -inline -not -regexp [split [read $file] \n] {^\s*set_driving_cell}]
    close $file
    set sdc $out/work/$top.func.$corner.sdc
    file mkdir [file dirname $sdc]
    set file [open $sdc w]
    puts $file [join $constraints \n]
    close $file

    set ::clock_tree_built 1
    read_sdc $sdc
    read_spef $final/$top.$corner.spef
    write_timing_model -library_name ${top}_$corner -cell_name $top $out/${top}_$corner.lib
} else {
    # Abstract, constraints and parasitics
    source flow/corners.tcl
    read_db $final/$top.odb
    write_abstract_lef -bloat_occupied_layers $out/$top.lef

    read_modes
    foreach mode {func shift} {
        write_sdc -mode $mode $out/$top.$mode.sdc
    }
    foreach spef [glob $final/$top.*.spef] {
        file copy -force $spef $out/
    }
}
