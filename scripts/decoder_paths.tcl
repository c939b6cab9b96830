# Paths between the Viterbi decoder and the frame output of a routed database in func mode, at one corner,
# with the routed length of their nets

source flow/config.tcl
set database $::env(CHECK_DB)
set corner $::env(CHECK_CORNER)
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

# Design, cells of the corner, constraints and parasitics
read_db $database
read_liberty $kit_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib $macro_libs {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef $spef
set block [ord::get_db_block]
set micron [$block getDefUnits]

# Units by instance name
proc unit {name} {
    if {[regexp {^(u_[^.]+)\.} $name -> prefix]} {
        return $prefix
    }
    return ""
}

set registers {}
set register {}
foreach cell [all_registers -cells] {
    dict lappend registers [unit [get_full_name $cell]] $cell
    dict set register [get_full_name $cell] 1
}
foreach name {u_vit u_frame_out} {
    if {![dict exists $registers $name]} {
        error "no registers named $name.* in $database"
    }
}

# Buffers and inverters, which the repair inserted under names of their own, pass a signal on unchanged.
proc transparent {cell} {
    set master [get_property $cell ref_name]
    if {![info exists ::passes($master)]} {
        set lib_cell [get_lib_cells -quiet */$master]
        set ::passes($master) [expr {[llength $lib_cell] && ([get_property $lib_cell is_buffer] ||
                                                             [get_property $lib_cell is_inverter])}]
    }
    return $::passes($master)
}

proc driver_cells {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
        return {}
    }
    if {[llength [get_ports -quiet -of_objects $net -filter "direction == input"]]} {
        return PORT
    }
    lmap driver [get_pins -quiet -of_objects $net -filter "direction == output"] { get_property $driver instance }
}

# A cell is on the launching unit's side when it is one of that unit's cells, or logic fed by that unit alone.
proc launch_side {cell from} {
    set name [get_full_name $cell]
    if {[info exists ::launching($name)]} {
        return $::launching($name)
    }
    set prefix [unit $name]
    if {$prefix ne "" || [dict exists $::register $name]} {
        set ::launching($name) [expr {$prefix eq $from}]
        return $::launching($name)
    }
    set ::launching($name) 1
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        foreach driver [driver_cells $pin] {
            if {$driver eq "PORT" || ![launch_side $driver $from]} {
                set ::launching($name) 0
                return 0
            }
        }
    }
    return 1
}

# Routed length and pin spread of a net in um
proc wire {name} {
    if {[info exists ::wires($name)]} {
        return $::wires($name)
    }
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "net $name is not in the database"
    }
    # The gap that a route must bridge: the spread of the pins' shapes less each pin's own extent, since a route may
    # start anywhere on a pin
    set box [$net getTermBBox]
    set extent 0
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        set pin [$term getBBox]
        incr extent [expr {[$pin dx] + [$pin dy]}]
    }
    set spread [expr {max(0, [$box dx] + [$box dy] - $extent) / double($::micron)}]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? "none" : [format %.2f [expr {[$wire getLength] / double($::micron)}]]}]
    set ::wires($name) [list $length [format %.2f $spread] $pins]
    return $::wires($name)
}

proc centre {cell} {
    set box [[$::block findInst [get_full_name $cell]] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]
}

# {slack from_pin to_pin distance length nets long_wire} of a path, nets as name=length. The long-wire time is what
# the path spends from the driver of each net routed over 200 um to the next driver.
proc describe {path} {
    set nets {}
    set drivers {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] && [get_full_name $net] ni $nets} {
            lappend nets [get_full_name $net]
            lappend drivers [list [get_full_name $net] [get_property $point arrival]]
        }
    }
    lappend drivers [list - [get_property [lindex [get_property $path points] end] arrival]]
    set long_wire 0.0
    foreach driver [lrange $drivers 0 end-1] next [lrange $drivers 1 end] {
        set length [lindex [wire [lindex $driver 0]] 0]
        if {$length ne "none" && $length >= 200.0} {
            set long_wire [expr {$long_wire + [lindex $next 1] - [lindex $driver 1]}]
        }
    }
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    lassign [centre [get_property $start instance]] x0 y0
    lassign [centre [get_property $end instance]] x1 y1
    set total 0.0
    set lengths {}
    foreach net $nets {
        set length [lindex [wire $net] 0]
        if {$length ne "none"} {
            set total [expr {$total + $length}]
        }
        lappend lengths $net=$length
    }
    list [format %.4f [get_property $path slack]] [get_full_name $start] [get_full_name $end] \
        [format %.1f [expr {abs($x1 - $x0) + abs($y1 - $y0)}]] [format %.1f $total] [join $lengths \;] \
        [format %.4f $long_wire]
}

# {nets loads} from a driver through buffers and inverters to the pins beyond the launching side, keeping only the
# nets that lead there
proc follow {pin from to between} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
        return {{} {}}
    }
    set nets {}
    set loads {}
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_property $load instance]
        set name [get_full_name $cell]
        if {[dict exists $::register $name]} {
            if {[unit $name] eq $to} {
                lappend loads [get_full_name $load]
            }
        } elseif {![dict exists $between $name]} {
            continue
        } elseif {[transparent $cell]} {
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                lassign [follow $output $from $to $between] more_nets more_loads
                lappend nets {*}$more_nets
                lappend loads {*}$more_loads
            }
        } elseif {![launch_side $cell $from]} {
            lappend loads [get_full_name $load]
        }
    }
    if {[llength $loads]} {
        set nets [linsert $nets 0 [get_full_name $net]]
    }
    list $nets $loads
}

set file [open $out.part w]
puts $file "record\tdirection\tcheck\tcrossing\tslack_ns\tfrom_pin\tto_pin\tdistance_um\tlength_um\tnets\tsources\tlong_wire_ns"
set rows 0
proc row {args} {
    puts $::file [join $args \t]
    incr ::rows
}

foreach {from to} {u_vit u_frame_out u_frame_out u_vit} {
    array unset ::launching
    set direction $from>$to
    set from_regs [dict get $registers $from]
    set to_regs [dict get $registers $to]

    set data_pins {}
    set scan_pins {}
    foreach pin [get_pins -of_objects $to_regs -filter "direction == input"] {
        if {[get_property $pin is_register_clock]} continue
        if {[get_property $pin lib_pin_name] eq "SCD"} {
            lappend scan_pins $pin
        } elseif {[get_property $pin lib_pin_name] ne "SCE"} {
            lappend data_pins $pin
        }
    }

    # Cells between the two units
    set ahead {}
    foreach cell [get_fanout -from [get_pins -of_objects $from_regs -filter "direction == output"] -flat -only_cells] {
        dict set ahead [get_full_name $cell] 1
    }
    set between {}
    foreach cell [get_fanin -to [get_pins -of_objects $to_regs -filter "direction == input"] -flat -only_cells] {
        set name [get_full_name $cell]
        if {[dict exists $ahead $name]} {
            dict set between $name $cell
        }
    }

    # Crossings: a driver on the launching side, its net and any buffers after it, up to the first pins beyond
    set crossings {}
    dict for {name cell} $between {
        if {[transparent $cell] || ![launch_side $cell $from]} continue
        foreach driver [get_pins -of_objects $cell -filter "direction == output"] {
            lassign [follow $driver $from $to $between] nets loads
            if {![llength $loads]} continue
            if {[dict exists $register $name]} {
                set sources [list $name]
            } else {
                set sources [lsort -unique [lmap pin [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] \
                    -flat -startpoints_only] { get_full_name [get_property $pin instance] }]]
            }
            dict set crossings [get_full_name $driver] [list $driver $nets $loads $sources]
        }
    }

    dict for {id crossing} $crossings {
        lassign $crossing driver nets loads sources
        set total 0.0
        set lengths {}
        foreach net $nets {
            set length [lindex [wire $net] 0]
            if {$length ne "none"} {
                set total [expr {$total + $length}]
            }
            lappend lengths $net=$length
        }
        row crossing $direction - $id - $id [join $loads ,] - [format %.1f $total] [join $lengths \;] [join $sources ,] -

        # Worst path through each crossing, to data pins and to scan data pins apart
        foreach {side check} {max setup min hold} {
            foreach pins [list $data_pins $scan_pins] {
                if {![llength $pins]} continue
                foreach path [find_timing_paths -from $from_regs -through $driver -to $pins -path_delay $side \
                                  -group_path_count 1 -endpoint_path_count 1] {
                    lassign [describe $path] slack start end distance length lengths long_wire
                    row worst $direction $check $id $slack $start $end $distance $length $lengths - $long_wire
                }
            }
        }
    }

    # Worst path to each endpoint and the crossing it takes
    foreach {side check} {max setup min hold} {
        foreach path [find_timing_paths -from $from_regs -to $to_regs -path_delay $side -group_path_count 100000000 \
                          -endpoint_path_count 1] {
            set id -
            foreach point [get_property $path points] {
                set name [get_full_name [get_property $point pin]]
                if {[dict exists $crossings $name]} {
                    set id $name
                }
            }
            lassign [describe $path] slack start end distance length lengths long_wire
            row endpoint $direction $check $id $slack $start $end $distance $length $lengths - $long_wire
        }
    }
}

# Where the two units stand, by the mean position of their named cells
foreach name {u_vit u_frame_out} {
    set count 0
    set x 0.0
    set y 0.0
    foreach cell [get_cells $name.*] {
        lassign [centre $cell] cell_x cell_y
        set x [expr {$x + $cell_x}]
        set y [expr {$y + $cell_y}]
        incr count
    }
    row unit - - - - $name [format "%.1f,%.1f" [expr {$x / $count}] [expr {$y / $count}]] - - $count - -
}

# Every net measured, and the block's signal wire for scale
foreach name [lsort [array names ::wires]] {
    lassign $::wires($name) length spread pins
    row net - - - - $name - $spread $length $pins - -
}
set total 0
set count 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    incr total [[$net getWire] getLength]
    incr count
}
row block - - - - $top - - [format %.0f [expr {$total / double($micron)}]] $count - -

puts $file "# end $rows rows, $corner, func, $database, parasitics from $spef"
close $file
file rename -force $out.part $out
