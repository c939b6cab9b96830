# Worst read and write slack of every SRAM macro of a routed database, at one corner in one mode

source flow/config.tcl
set database $::env(CHECK_DB)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set spef [string map [list CORNER $corner] $::env(CHECK_SPEF)]
set out $::env(CHECK_OUT)
file delete $out
if {$spef eq ""} {
    error "CHECK_SPEF names no parasitics"
}
foreach file [list $database $spef] {
    if {![file isfile $file]} {
        error "no $file"
    }
}

# Design, cells of the corner and the SRAM views
read_db $database
read_liberty $kit_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib $macro_libs {
    read_liberty $lib
}

# Constraints and parasitics
# The SRAM views are typical only. The constraints derate them by 10%, which needs every view's cell to be found.
set ::clock_tree_built 1
read_sdc [set ${mode}_sdc]
set_propagated_clock [all_clocks]
foreach master $macro_masters {
    if {![llength [get_lib_cells -quiet */$master]]} {
        error "no Liberty cell $master, so the constraints' SRAM derate would not apply"
    }
}
read_spef $spef

# Drivers without parasitics
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set bare {}
set announced 0
set listed 0
foreach line [split $text \n] {
    set name [string trim $line]
    if {[regexp {^Found (\d+) } $name -> count]} {
        incr announced $count
    } elseif {$name ne ""} {
        dict set bare [string map {\\ {}} $name] 1
        incr listed
    }
}
if {$announced != $listed || ![string match "Found *" [string trim $text]]} {
    error "can't read the parasitic annotation report ($announced drivers announced, $listed listed)"
}

# A clock network timed with ideal wires would move every macro's clock, so that stops the run.
set clock_bare {}
foreach name [dict keys $bare] {
    set object [expr {[string first / $name] >= 0 ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
    if {![llength $object] || [llength [get_property $object clocks]]} {
        lappend clock_bare $name
    }
}
if {[llength $clock_bare]} {
    error "[llength $clock_bare] drivers in the clock network have no parasitics in $spef, for example [lrange $clock_bare 0 4]"
}

# Drivers of the nets at the pins that have no parasitics
proc unannotated {pins} {
    set found {}
    foreach pin $pins {
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} continue
        set drivers [concat [get_pins -quiet -of_objects $net -filter "direction == output"] \
            [get_ports -quiet -of_objects $net -filter "direction == input"]]
        foreach driver $drivers {
            set name [string map {\\ {}} [get_full_name $driver]]
            if {[dict exists $::bare $name] && $name ni $found} {
                lappend found $name
            }
        }
    }
    return $found
}

# Worst path of a kind as {slack macro_pin far_pin far_clock pins}, empty where there is none
proc worst_path {side kind pins} {
    if {![llength $pins]} {
        return {}
    }
    if {$kind eq "read"} {
        set paths [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    } else {
        set paths [find_timing_paths -to $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    }
    set worst {}
    foreach path $paths {
        set slack [get_property $path slack]
        if {[llength $worst] && $slack >= [lindex $worst 0]} continue
        set points [lmap point [get_property $path points] { get_property $point pin }]
        if {$kind eq "read"} {
            set macro_pin [get_full_name [get_property $path startpoint]]
            set far_pin [get_full_name [get_property $path endpoint]]
            set clock [get_property $path endpoint_clock]
            lappend points [get_property $path endpoint_clock_pin]
        } else {
            set macro_pin [get_full_name [get_property $path endpoint]]
            set far_pin [get_full_name [get_property $path startpoint]]
            set clock [get_property $path startpoint_clock]
            lappend points {*}[get_pins -quiet -of_objects [get_property [get_property $path startpoint] instance] \
                -filter "is_register_clock == 1"]
        }
        set worst [list $slack $macro_pin $far_pin [expr {$clock eq "NULL" || $clock eq "" ? "-" : [get_name $clock]}] $points]
    }
    return $worst
}

# Macros
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $macro_masters} {
        lappend macros [list [$inst getName] $master]
    }
}
if {![llength $macros]} {
    error "no instance of $macro_masters in $database"
}

# Read paths leave the data outputs; write paths end at address, data, mask, select and write enable. Where a
# clock gate drives the port's clock pin, enable paths end at the gate's enable pin.
set file [open $out.part w]
puts $file "corner\tmode\tinstance\tmaster\tport\tkind\tcheck\tslack_ns\tmacro_pin\tfar_pin\tfar_clock\tunannotated"
set rows 0
foreach entry [lsort -index 0 $macros] {
    lassign $entry name master
    foreach port {0 1} {
        set clock_pin [get_pins -quiet $name/clk$port]
        set read_pins [get_pins -quiet $name/dout$port*]
        set write_pins [get_pins -quiet [list $name/addr$port* $name/din$port* $name/wmask$port* $name/csb$port $name/web$port]]
        set enable_pins {}
        set clock_net [get_nets -quiet -of_objects $clock_pin]
        if {[llength $clock_net]} {
            foreach driver [get_pins -quiet -of_objects $clock_net -filter "direction == output"] {
                set gate [get_property $driver instance]
                if {[string match *dlclkp* [get_name [get_property $gate liberty_cell]]]} {
                    set enable_pins [get_pins [get_full_name $gate]/GATE]
                }
            }
        }
        foreach kind {read write enable} {
            foreach {side check} {max setup min hold} {
                set worst [worst_path $side $kind [set ${kind}_pins]]
                if {![llength $worst]} {
                    puts $file [join [list $corner $mode $name $master $port $kind $check none - - - -] \t]
                    incr rows
                    continue
                }
                lassign $worst slack macro_pin far_pin far_clock points
                set missing [unannotated [concat $points $clock_pin]]
                puts $file [join [list $corner $mode $name $master $port $kind $check [format %.4f $slack] $macro_pin \
                    $far_pin $far_clock [expr {[llength $missing] ? [join $missing ,] : "-"}]] \t]
                incr rows
            }
        }
    }
}
puts $file "# end $rows rows, $corner, $mode, $database, parasitics from $spef"
close $file
file rename -force $out.part $out
