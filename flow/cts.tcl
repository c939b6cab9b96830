# Clock trees: clk_core trunk and H-tree by plan, leaves by the tree builder, SRAM and clk_ctl arrival set by delay

source flow/config.tcl
source flow/libraries.tcl
source flow/clock_report.tcl
source flow/clock_balance.tcl
set out build/flow/cts

# A release's own script can start the trees from another stage (cts_start)
read_db [expr {[info exists cts_start] ? $cts_start : "build/flow/place/$top.odb"}]
read_sdc $func_sdc
source $rc_settings
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
source $out/trunk.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Nets named like an instance, as the scan_en tree's buffers and nets are, get the same suffix.
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
    }
}

proc place_at {inst x y} {
    set master [$inst getMaster]
    set x [expr {round($x * $::dbu - [$master getWidth] / 2.0)}]
    set y [expr {round($y * $::dbu - [$master getHeight] / 2.0)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# A buffer's output net is named after it with _net, since a SPEF reader takes a node of a net that shares
# an instance's name for a pin of that instance and drops the net's parasitics.
proc add_buffer {name cell x y input} {
    set inst [odb::dbInst_create $::block [$::db findMaster $cell] $name]
    place_at $inst $x $y
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    set output [expr {[$inst findITerm X] ne "NULL" ? [$inst findITerm X] : [$inst findITerm Y]}]
    $output connect $net
    return $inst
}

# An SRAM gate's own buffer, beside the quarter driver that feeds the gate's tap. The gate adds about 0.35 ns
# at ss, so the pin's branch has to start ahead of the tap to reach the pin before the registers. The buffer
# carries the wire of up to a millimetre to the gate, which would otherwise load the tap.
proc sram_branch_buffer {gate_clock} {
    set tap [[[$gate_clock getNet] getFirstOutput] getInst]
    set quarter_net [[$tap findITerm A] getNet]
    if {![string match clock_quarter_* [[[$quarter_net getFirstOutput] getInst] getName]]} {
        error "SRAM gate [[$gate_clock getInst] getName]: its tap [$tap getName] is not on a quarter"
    }
    lassign [[$quarter_net getFirstOutput] getAvgXY] found x y
    set count [llength [lmap inst [$::block getInsts] { if {[string match clock_sram_* [$inst getName]]} { set inst } else continue }]]
    set name clock_sram_$count
    $gate_clock disconnect
    add_buffer $name sky130_fd_sc_hd__clkbuf_16 [expr {$x / double($::dbu)}] [expr {$y / double($::dbu) + 6}] $quarter_net
    $gate_clock connect [$::block findNet ${name}_net]
}

# Trunk and H-tree
# The trunk and both levels of the H run on met3 and met4, on met4 at twice the width and spacing, so that
# their delay hardly depends on the neighbours. On met3 the wider rule found no straight way past the power
# grid's via stacks under the met4 straps: the router jogged the bar up to met4 and back at every strap, and
# its 1.5 mm came to 1.6 kOhm and 0.26 ns more than the placement's estimate. At met3's own rule it ran to
# 0.43 kOhm.
create_ndr -name clock_trunk -width {met4 *2} -spacing {met4 *2}

set port_net [[$block findBTerm clk_core] getNet]
set trunk_nets {}
set tap_nets {}
foreach buffer $trunk_buffers {
    lassign $buffer name cell x y parent
    set input [expr {$parent eq "port" ? $port_net : [$block findNet ${parent}_net]}]
    set inst [add_buffer $name $cell $x $y $input]
    if {[string match clock_tap_* $name]} {
        lappend tap_nets ${name}_net
    } else {
        lappend trunk_nets ${name}_net
    }
}

# Registers, latches and SRAM clock pins move from the port to their tap, clock gates to their quarter's
# gate driver.
foreach sink $clock_sinks {
    lassign $sink inst_name pin driver
    set iterm [[$block findInst $inst_name] findITerm $pin]
    $iterm disconnect
    $iterm connect [$block findNet ${driver}_net]
}

# A release's own script can change the sinks' drivers before the trees are built (sinks_connected).
if {[llength [info procs sinks_connected]]} {
    sinks_connected
}

foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net $net
}

# rx_clk
# The capture flops get a branch of their own next to the pins, the rest of the domain leaves of 32
# registers at most.
set rx_port_net [[$block findBTerm rx_clk] getNet]
foreach buffer $rx_buffers {
    lassign $buffer name cell x y parent
    add_buffer $name $cell $x $y [expr {$parent eq "port" ? $rx_port_net : [$block findNet ${parent}_net]}]
}
foreach sink $rx_sinks {
    lassign $sink inst_name pin driver
    set iterm [[$block findInst $inst_name] findITerm $pin]
    $iterm disconnect
    $iterm connect [$block findNet ${driver}_net]
}

# Clock gates
# Placement leaves a unit's clock gate beside the logic of its enable, often at one end of the registers that
# it drives, so that its tree has to reach across them. Each gate moves to the median of its registers.
foreach inst [$block getInsts] {
    if {![string match *dlclkp* [[$inst getMaster] getName]]} continue
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend xs [expr {$x / double($dbu)}]
        lappend ys [expr {$y / double($dbu)}]
    }
    if {![llength $xs]} continue
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set middle [expr {[llength $xs] / 2}]
    place_at $inst [lindex $xs $middle] [lindex $ys $middle]
}

# Far sinks of rx_clk
foreach move $local_moves {
    lassign $move inst_name x y
    place_at [$block findInst $inst_name] $x $y
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# Leaves
# The tree builder clusters the registers below each tap and each clock gate, and builds the local tree of
# clk_ctl from its port. A clock gate drives its unit's leaves as a tap buffer does, so it gets the
# strongest gate cell, and inverters in the leaves' trees save about a tenth of their delay.
set gated_nets {}
# A release's own script can have a gate drive a bank of up to gate_direct_loads registers itself, as a leaf
# buffer would.
foreach inst [$block getInsts] {
    if {[string match *dlclkp* [[$inst getMaster] getName]]} {
        replace_cell [$inst getName] sky130_fd_sc_hd__sdlclkp_4
        set net [[$inst findITerm GCLK] getNet]
        if {[info exists gate_direct_loads] && [llength [$net getITerms]] - 1 <= $gate_direct_loads} continue
        lappend gated_nets [$net getName]
    }
}
set leaf_cells {
    sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
    sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16
}
clock_tree_synthesis -clk_nets [concat $tap_nets $gated_nets clk_ctl] -buf_list $leaf_cells \
    -root_buf sky130_fd_sc_hd__clkbuf_16

# The tree builder starts each tree with a buffer of its own, which under a tap only repeats it.
set repeated {}
foreach net $tap_nets {
    set loads [lmap iterm [[$block findNet $net] getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] findITerm X] ne "NULL"} {
        lappend repeated [[[lindex $loads 0] getInst] getName]
    }
}
if {[llength $repeated]} {
    remove_buffers {*}$repeated
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts -out_file $out/cts.rpt
set slow_scene [lindex [lmap scene [sta::scenes] { $scene name }] 0]

# SRAM clock pins
# Each SRAM pin leaves its leaf for a driver of its own on the tap, which later gets delay up to just
# before the register mean: a read then starts a little early, and never late.
set srams {}
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
foreach inst $macros {
    foreach pin {clk0 clk1} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue

        # A pin behind its own clock gate keeps the gate beside it, and its buffer stands at the quarter.
        if {[sram_gate [$driver getInst]]} {
            set gate_clock [[$driver getInst] findITerm CLK]
            if {[lsearch $tap_nets [[$gate_clock getNet] getName]] >= 0} {
                sram_branch_buffer $gate_clock
            }
            set buffer [sram_buffer $iterm]
            if {![string match clock_sram_* [$buffer getName]]} {
                error "SRAM gate [[$driver getInst] getName] has no buffer of its own"
            }
            lappend srams $iterm
            continue
        }
        while {[$driver getNet] ne "NULL" && [lsearch $tap_nets [[$driver getNet] getName]] < 0} {
            set input [[$driver getInst] findITerm A]
            if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} break
            set driver [[$input getNet] getFirstOutput]
        }
        if {[lsearch $tap_nets [[$driver getNet] getName]] < 0} continue
        lassign [$iterm getAvgXY] found x y
        set name clock_sram_[llength $srams]
        $iterm disconnect
        add_buffer $name sky130_fd_sc_hd__clkbuf_4 [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$driver getNet]
        $iterm connect [$block findNet ${name}_net]
        lappend srams $iterm

        # Buffers of the leaves that drove the SRAM pin alone go with it.
        while {[lsearch $tap_nets [$net getName]] < 0 && [$net getFirstOutput] ne "NULL"
                && ![llength [lmap load [$net getITerms] { if {[$load isInputSignal]} { set load } else continue }]]} {
            set buffer [[$net getFirstOutput] getInst]
            set above [[$buffer findITerm A] getNet]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            set net $above
        }
    }
}
estimate_parasitics -placement

# Branch balance
# Each tap and each clock gate starts a branch that the tree builder balanced on its own. Branches that
# arrive early get delay at their input, up to the latest branch's mean.
# A release's own script can name other drivers whose loads start branches (branch_drivers).
if {![info exists branch_drivers]} { set branch_drivers {^clock_(quarter|gates)_} }
set quarter_nets [lmap buffer $trunk_buffers { if {[regexp $branch_drivers [lindex $buffer 0]]} { string cat [lindex $buffer 0] _net } else continue }]
proc branch_inputs {} {
    set inputs {}
    foreach net $::quarter_nets {
        foreach iterm [[$::block findNet $net] getITerms] {
            if {[$iterm isInputSignal] && ![regexp {^clock_(sram|centre)_} [[$iterm getInst] getName]]} { lappend inputs $iterm }
        }
    }
    return $inputs
}
proc branch_output {iterm} {
    set inst [$iterm getInst]
    return [expr {[$inst findITerm GCLK] ne "NULL" ? [$inst findITerm GCLK] : [$inst findITerm X]}]
}
proc branch_means {} {
    set means {}
    foreach iterm [branch_inputs] {
        dict set means $iterm [mean_arrival [branch_sinks [[branch_output $iterm] getNet]] clk_core]
    }
    return $means
}

set file [open $out/branches_built.rpt w]
dict for {iterm mean} [branch_means] {
    puts $file [format "%-48s %.3f ns" [pin_name $iterm] $mean]
}
close $file

# On the placement's estimates a branch whose tap reaches far SRAM gates or far gate groups can come out up to
# 0.18 ns later than on the routed wires, and padding every branch up to it set the clock's insertion. Branches
# are padded up to a little below the latest, and the route stage's clock ECO sets them again on extracted wires.
set pads {}
set means [branch_means]
if {![info exists branch_allowance]} { set branch_allowance 0.0 }
set latest [expr {[tcl::mathfunc::max {*}[dict values $means]] - $branch_allowance}]
dict for {iterm mean} $means {
    set sinks [branch_sinks [[branch_output $iterm] getNet]]
    lappend pads {*}[pad_branch $iterm $sinks clk_core $latest clock_pad]
}

# SRAM delay
set core_mean [mean_arrival [branch_sinks $port_net] clk_core]
foreach iterm $srams {
    set driver [sram_buffer $iterm]
    lappend pads {*}[pad_branch [$driver findITerm A] [list $iterm] clk_core [expr {$core_mean - 0.05}] clock_pad]
}

# clk_ctl
# Control and core registers exchange single-cycle paths, so delay at the root of clk_ctl brings its mean
# to that of clk_core.
set ctl_net [[$block findBTerm clk_ctl] getNet]
set first [lindex [lmap iterm [$ctl_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0]
lappend pads {*}[pad_branch $first [branch_sinks $ctl_net] clk_ctl [expr {$core_mean + 0.05}] clock_pad]

# rx_clk branches
# The capture branch gets delay up to the mean of the rest of the domain.
set capture [$block findInst rx_clock_capture]
set domain_sinks {}
foreach buffer $rx_buffers {
    if {[string match rx_clock_leaf_* [lindex $buffer 0]]} {
        lappend domain_sinks {*}[branch_sinks [$block findNet [lindex $buffer 0]_net]]
    }
}
set domain_mean [mean_arrival $domain_sinks rx_clk]
lappend pads {*}[pad_branch [$capture findITerm A] [branch_sinks [[$capture findITerm X] getNet]] rx_clk \
    [expr {$domain_mean + 0.05}] clock_pad]

# Later repairs leave the trunk and the padding as they are.
foreach buffer $trunk_buffers {
    set_dont_touch [lindex $buffer 0]
}
foreach net $trunk_nets {
    set_dont_touch $net
}
foreach pad $pads {
    set_dont_touch $pad
}
foreach name [concat [lmap buffer $rx_buffers { lindex $buffer 0 }] [lmap iterm $srams { [sram_buffer $iterm] getName }] \
        [lmap iterm $srams { [[[$iterm getNet] getFirstOutput] getInst] getName }]] {
    set_dont_touch $name
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# Branches by the tap or gate that starts them, after the padding
proc branch_root {iterm} {
    while {[string match clock_pad* [[$iterm getInst] getName]]} {
        set iterm [lindex [lmap load [[[branch_output $iterm] getNet] getITerms] { if {[$load isInputSignal]} { set load } else continue }] 0]
    }
    return $iterm
}
set file [open $out/branches.rpt w]
dict for {iterm mean} [branch_means] {
    puts $file [format "%-48s %.3f ns" [pin_name [branch_root $iterm]] $mean]
}
close $file

set file [open $out/clocks_tree.rpt w]
report_clock_arrival $file [lmap scene [sta::scenes] { $scene name }]
close $file

write_db $out/$top.odb
write_def $out/$top.def
