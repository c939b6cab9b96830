Clock trees of release 1.2
==========================

Release 1.2's synthesis infers 558 clock gates for 4,141 registers (banks of 4 to 8), and the tree has to carry
them without losing 1.1's insertion margin. The first trials ran ``make build/1_2/build/flow/cts/crx_top.odb`` on the
1.2 placement (8 threads) and are figures at ss_100C_1v60 on wires estimated from the placement, midway between the
early and the late derate, as the CTS stage reports them. The last three rows are on extracted wires. Release 1.1
had 3.090 to 3.375 ns on its routed layout (``runs/release_1_1/clock_report.txt``).

=============================================================== ============= ======== ==========================
Clock tree                                                      insertion ns  skew ns  note
=============================================================== ============= ======== ==========================
gates left to the tree builder as sinks of the taps             3.05 to 4.25  1.20     clkbuf_16 below every gate
no tree below a gate, 16-bit banks                              4.04 to 4.45  0.41     every tree delayed to the
                                                                                       latest gated branch
a gate driver for each tap at its gates' centroid               3.36 to 3.64  0.29     quarters 0.2 ns slower
same, 8-bit banks                                               3.50 to 3.73  0.23     half the 16-bit banks
                                                                                       spanned over 100 um
group drivers of 6 gates, SRAM pins off the taps while built    3.34 to 3.69  0.34
groups on the tap's own net                                     3.00 to 3.64  0.64     gated registers 0.25 ns
                                                                                       later than the tap's tree
gate drivers beside the taps on the quarter's net               3.47 to 3.87  0.40     the builder's first buffer
                                                                                       under an SRAM tap left in
same, that buffer taken out                                     3.28 to 3.66  0.38
same, wide banks and the decoder's metric gate copied           3.34 to 3.78  0.44     decoder branch 0.16 ns
                                                                                       earlier, tap_2 0.19 later
same, taps' ungated sinks to the nearest tap, clusters of 32    3.17 to 3.49  0.32     the tree as built now
routed, route stage's clock ECO                                 3.05 to 3.48  0.43     extracted wires
groups set again on the routed wires                            3.12 to 3.47  0.35     delay cells and drivers
                                                                                       of 44 groups changed
=============================================================== ============= ======== ==========================

What decides the tree
---------------------

The tree builder balances every tree of a clock against the latest path it can see, including the time behind a
gate. With the gates as sinks of the taps it put each gate at the bottom of its tap's tree, with a clkbuf_16 below
it, and then delayed every other register to match, up to 4.25 ns. Taking the trees below the gates off its list
(``flow_1_2/cts.tcl``) removed the extra stage, but the builder still delayed the taps to the gated branches. So the
gates now hang outside the builder's trees: up to eight gates on a ``clkbuf_8`` group driver, and the groups of a tap
on ``clkbuf_16`` gate drivers that stand beside the tap on its quarter's net (``flow_1_2/gate_taps.py``). A gate
driver placed at its gates' centroid lengthened the quarter's net and made every tap 0.2 ns later; beside the tap it
adds only a short stub. Groups hung on the tap's own net came 0.25 ns later than the tap's tree, one stage too many.

Three smaller faults moved the latest branch. The SRAM clock pins, a millimetre from the rest of their tap, made the
builder delay whole taps to reach them, so they stay off the taps while the builder works and come back to the tap's
own net, as 1.0 hangs them. Doing so left the builder's first buffer below the tap in place, which 1.0's script takes
out only where it is the tap's one load, so it is taken out before the pins come back. And with the gated registers
gone from the taps, the trunk plan's equal shares left some taps' own registers spread over a millimetre: each
quarter's ungated sinks now go to their nearest tap, and each gate to the nearest tap.

Groups are padded up to their tap's mean on the placement's estimates, which miss the gates' own wires. On the routed
wires the group means spread over 0.35 ns (3.11 to 3.46 ns), while the gates within a group differ by 0.05 ns on
average. The recovery stage therefore sets the groups again on the extracted wires (``flow_1_2/clock_groups.tcl``):
a late group loses delay cells or takes a ``clkbuf_16`` driver, and an early one gains ``clkbuf_2`` cells.

The same scripts gave 2.97 to 3.36 ns on the routed layout of a synthesis that also gated 36 registers of the control
interface, and 3.05 to 3.48 ns without them, so the placement moves the latest branch by about 0.1 ns. The margin to
the 3.5 ns cap in the signed-off layout is given in ``runs/release_1_2.rst``.

Not done
--------

A gate driver has no tree of its own, so its slew and delay rest on the group count (up to eight groups). The
decoder's metric gate is copied into two, each with 592 registers, and no other unit gate is. The latest groups that
carry no delay cell, for example ``clock_tap_7_gates_3`` at 3.458 ns, could only move with their gate driver, whose
first delay cell sits on the quarter's trunk net and stays.
