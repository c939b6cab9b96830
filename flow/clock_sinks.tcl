# Clock sinks of the placed block, the input of the trunk plan

source flow/config.tcl
source flow/libraries.tcl
set out build/flow/cts
file mkdir $out

read_db build/flow/place/$top.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Middle of the pin's shapes, which for an SRAM lies on its edge and not at the instance's centre
proc pin_centre {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

# Registers behind a gate's clock net, through the clock buffers of its banks
proc registers_behind {net} {
    set count 0
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set output [[$load getInst] findITerm X]
        if {[string match *__clkbuf_* [[[$load getInst] getMaster] getName]] && $output ne "NULL"} {
            incr count [registers_behind [$output getNet]]
        } else {
            incr count
        }
    }
    return $count
}

# Each load of a clock port is a register, a latch, an SRAM clock pin, a clock gate or an inverter. A gate's weight is
# the number of registers behind it, so that the plan balances the trunk by the registers it serves.
set file [open $out/sinks.tsv w]
puts $file "clock\tinstance\tpin\tkind\tx\ty\tweight"
foreach clock {clk_core clk_ctl rx_clk} {
    set net [[$block findBTerm $clock] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isInOut]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        set weight 1
        if {[$master isBlock]} {
            set kind macro
        } elseif {[string match *dlclkp* [$master getName]]} {
            set kind gate
            set weight [registers_behind [[$inst findITerm GCLK] getNet]]
        } elseif {[string match *dlx* [$master getName]]} {
            set kind latch
        } elseif {[regexp {__(clk)?(inv|buf)_} [$master getName]]} {
            set kind inverter
        } else {
            set kind register
        }
        lassign [pin_centre $iterm] x y
        puts $file [join [list $clock [$inst getName] $pin $kind [format %.2f $x] [format %.2f $y] $weight] \t]
    }
}
close $file
