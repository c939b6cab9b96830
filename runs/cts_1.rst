Clock trees, first runs
=======================

``make cts`` on the placement of ``make place`` (ACS_COUNT 8, 8 threads). Figures are at ss_100C_1v60 on wires
estimated from the placement, midway between the early and the late derate.

The tree builder alone, from the clk_core pin at the southeast corner, built 12 levels of clkbuf_4 to clkbuf_16 and
reached the registers at 4.21 to 4.72 ns, with 0.51 ns of skew before routing (and a warning that routing may add
0.17 ns). That is the 3.7 to 4.4 ns that the plan expected from a corner root, so the planned trunk was built instead.

The trunk is placed by ``flow/clock_trunk.py`` from the sinks of the placement. The registers are split four ways by
equal weight (a clock gate weighs as many registers as it drives), and each quarter four ways again, which gives a
centre, four quarter buffers and 16 taps, all clkbuf_16 with twice the width and spacing on met3 and met4. A unit's
clock gate hangs on its quarter beside the taps, so that it drives its leaves as a tap does. The tree builder then
builds the leaves below each tap and each gate.

=================================== ============= ======== ================================================
Clock tree                          insertion ns  skew ns  note
=================================== ============= ======== ================================================
tree builder alone                  4.21 to 4.72  0.51     12 levels
trunk with 2 repeaters and arms     4.13 to 5.17  1.05     branches not balanced to each other
trunk with 1 repeater and arms      3.70 to 4.95  1.25     the tree builder's root buffer under a tap removed
root, centre, quarters, taps        3.43 to 4.62  1.19
same, inverters in the leaves       4.17 to 4.41  0.24     branches padded to the latest
same, SRAMs and clk_ctl padded      4.31 to 4.53  0.22     SRAM pins -0.02 to -0.12 ns from the mean
bar of the H in two driven halves   4.02 to 4.26  0.24
gates on a driver of their own      3.92 to 4.15  0.23
one repeater on the trunk           4.15 to 4.38  0.23     the trunk as built now
=================================== ============= ======== ================================================

Each clkbuf_16 stage of the trunk costs 0.45 to 1.1 ns here. The root drives 0.44 pF of trunk over 2.6 mm and the
centre 0.46 pF of H, so with slow edges at their inputs the trunk alone reaches the quarters' outputs at 2.65 ns::

  clock_root/X     0.440 pF  slew 0.664  0.668 ns   0.724
  clock_centre/X   0.462 pF  slew 0.698  1.084 ns   1.808
  clock_quarter_0/X 0.357 pF slew 0.546  0.900 ns   2.707

Repeaters every 1.1 or 1.4 mm, or arms between the centre and the quarters, made the path longer, since every stage
adds about 0.2 ns before its load counts. The tree builder balances only the nets that it builds, so each branch (a
tap or a gate) reaches its registers at its own time, 3.43 to 4.58 ns. ``flow/clock_balance.tcl`` therefore adds delay
cells (clkdlybuf4s and clkbuf_2, which scale from ss to ff as the clock buffers do) in front of the early branches, up
to the latest one, and then in front of each SRAM pin and at the root of clk_ctl.

Splitting the H's bar into a west and an east half, each with its own buffer on the trunk, took the heaviest stage
off (the single centre drove 0.58 pF after routing), and giving each quarter's clock gates a driver beside the
quarter's own took their load off the taps' net. On extracted wires after routing the tree reached the registers
at 4.23 to 4.58 ns at ss_100C_1v60 (1.51 to 1.62 ns at ff_n40C_1v95), against 4.43 to 4.85 ns before.
The root's net was then 0.59 pF and left it with a 0.85 ns edge in the flow's extraction, and sign-off read 1.32 ns
at the west half's input and 1.25 ns at the east half's, over the constraints' 1.0 ns limit (whole run full2)::

  clock_root/X         0.588 pF  slew 0.847  0.574 ns  13.952
  clock_centre_west/X  0.308 pF  slew 0.477  1.245 ns  15.197
  clock_quarter_0/X    0.234 pF  slew 0.366  0.607 ns  15.804

A repeater now stands on the trunk where it and the bar's wire split evenly, 500 um east of the bar's east end, and
each stage drives about 0.3 pF. The half buffers' inputs see 0.60 and 0.61 ns, and the tree arrives 0.15 ns later:
4.35 to 4.73 ns at ss_100C_1v60 and 1.56 to 1.68 ns at ff_n40C_1v95 after routing (project clock report).

The 3.5 ns insertion target was then missed by about 1.2 ns after routing, with the skew (0.7 ns), the SRAM window
and the clk_ctl balance met.

Inverter trunk (commit 63b2f5d)
-------------------------------

The expanded clock path to the latest register of that layout showed where the time went: 2.72 ns to the quarters'
outputs (root 0.47, repeater 0.75, half 0.83, quarter 0.62 ns, each clkbuf_16 driving 0.2 to 0.4 pF), then about 1 ns
of padding in front of most branches, because a few branches came out late and the rest were padded up to them. At
ss_100C_1v60 a clkinv_16 takes 0.37 ns at 0.3 pF and a 0.3 ns input edge where a clkbuf_16 takes 0.63, and leaves a
sharper edge. Trials, each a full run from the placement through the tree (35 s) and, where named, routing:

=============================================== ================ ================== ===================================
Trial                                           at the tree      after routing      note
=============================================== ================ ================== ===================================
clkbuf_16 trunk (as before)                     4.15 to 4.38     4.35 to 4.73
clkinv_16 trunk and H, clkbuf_16 taps           3.43 to 3.64     3.56 to 3.91       latest branches: the Viterbi and
                                                                                    three detector gates, 3.44 to 3.58
same, leaf clusters of 40 sinks, 150 um         3.42 to 3.67     -                  no gain
same, slew aim 0.35 or 0.5 ns, load ratio 1.2   3.42 to 3.89     -                  fewer levels, slower
same, gate copies allowed to the tree builder   3.43 to 3.64     -                  made none
same, gates' input nets given to the builder    9.2 to 14.5      -                  gates left unbuffered
late branches fed from the trunk's last net     3.55 to 3.79     -                  the extra drivers' wires cost more
clock gates at the median of their registers    3.10 to 3.40     3.47 to 3.93       routed trunk 0.3 to 0.45 ns slower
taps split across the longer side               3.54 to 3.79     -                  one tap's group got the far SRAMs
wide rule on met4 only (the trunk as built now) 3.10 to 3.40     2.98 to 3.47       see below
=============================================== ================ ================== ===================================

Moving each clock gate to the median of its registers took 0.24 ns off at the tree: placement had left the gates at
one end of their registers, beside the logic of their enables, so the detector gates' trees reached 700 um across
them in five levels. After routing, though, the trunk's inputs came 0.26 to 0.45 ns later than the placement's
estimate, and the extraction showed why: the bar of the H (clock_trunk_0_net, 1.5 mm) had 1.57 kOhm. The router had
jogged the bar between met3 and met4 every 14 um, once at each met4 strap of the power grid, since at twice met3's
spacing the wire found no straight way past the grid's via stacks. With the wide rule on met4 only, the bar came to
0.43 kOhm and the tree reached clk_core's registers at 2.98 to 3.47 ns at ss_100C_1v60 and 1.15 to 1.31 ns at
ff_n40C_1v95, with 0.48 ns of skew, the SRAM pins 0.02 to 0.14 ns early and clk_ctl within 0.06 ns of clk_core (the
project's clock report, ``clock_report.txt``). The insertion cap is met with 34 ps to spare. The skew grew from 0.35
to 0.48 ns because the padding is set on the placement's estimates.

rx_clk got a tree of its own from the script: a root at the pin, a short branch to the ten capture flops and 16
leaves of at most 32 registers for the rest of the domain. The tree builder had made 6 to 7 levels there (1.83 to
1.89 ns) because a reset synchronizer and a lockup latch of the domain stood 1.2 mm east of it. These are moved next to
the domain before the tree is built. The scripted tree reaches the domain at 1.15 to 1.20 ns with 0.05 ns of skew.

Register branches trimmed on the routed wires (commit abf984c)
--------------------------------------------------------------

On the layout of 63b2f5d the latest clk_core register (3.466 ns at ss_100C_1v60) was not on the latest branch that
the tree builder made but on a padded one: the detector clock gate of ``u_stf0`` had two clkbuf_2 in front of it,
set at the tree on the placement's estimates, and its 280 registers arrived at 3.445 to 3.466 ns. The latest branch
without padding (the Viterbi metric gate) reached its registers at 3.317 to 3.347 ns. Ten other padded branches also
came out 15 to 125 ps above it.

The routed-wire ECO of the route stage, which already set the SRAM pins and clk_ctl, now measures each padded tap
and clock gate on the extracted wires and brings it to between 0.12 ns below and 15 ps above the latest unpadded
branch, taking out or swapping the last delay cell (clkbuf_4 and clkbuf_8 are new swap choices, for steps smaller
than a clkbuf_2). A branch without padding keeps its tree. The ECO report (``build/flow/route/clock_eco.rpt``) on
the rebuilt layout::

  latest register branch without delay cells +0.041 ns from the register mean
  clock_tap_3      remove {}, foretold -0.080 ns
  clock_tap_3      swap sky130_fd_sc_hd__clkbuf_4, foretold -0.056 ns
  u_stf0.u_detect_gate.u_cell remove {}, foretold +0.022 ns
  ...
  13 branches changed, 10 nets routed again

The project's clock report on the final database (``clock_report.txt``):

============== ==================== ==================== ====================
figure         63b2f5d              abf984c              limit
============== ==================== ==================== ====================
clk_core, ss   2.984 to 3.466 ns    2.984 to 3.365 ns    3.5 ns
skew, ss       0.482 ns             0.381 ns             0.7 ns
clk_core, ff   1.154 to 1.305 ns    1.154 to 1.298 ns    3.5 ns
SRAM pins, ss  0.022 to 0.144 early 0.035 to 0.139 early 0 to 0.2 early
clk_ctl, ss    -0.061 ns            -0.048 ns            0.3 ns
============== ==================== ==================== ====================

The insertion cap now has 135 ps to spare instead of 34. Of the 0.38 ns of skew that is left, 0.15 ns is tap 5, a
branch without padding whose 180 registers arrive at 2.98 to 3.16 ns, where the next earliest register (tap 0) is at
3.13 ns. The ECO of that commit lengthened no branch (the next section pads this one). The price of the trim is hold:
the earlier launch from the trimmed branches took the flow's worst clk_core hold at ff_n40C_1v95 from +0.097 to +0.061
ns (a scan link from ``u_ddc.g_state[2]`` into ``u_ddc.operand_a1[1]``), and setup at ss from +0.433 to +0.387 ns. The
earliest registers (tap 5's, 2.984 ns) were unchanged.

An early branch without padding (commit 5ea2b51)
------------------------------------------------

After the trim, tap 5 set the earliest clk_core arrivals. It has no delay cells, and its 180 registers arrived at
2.984 to 3.160 ns at ss_100C_1v60, 0.21 ns below the register mean. On full7's database those registers kept
+0.18 ns of hold at ff_n40C_1v95 (worst endpoint ``u_vit.restore_ready_index[3]``), and the paths they launch kept
+2.62 ns of setup at ss. A clkbuf_2 in front of the tap (about 0.19 ns at ss and 0.07 ns at ff) leaves both
positive, so no hold repair is needed.

The ECO now adds a delay cell in front of an unpadded branch that lies below the trim window, provided the shortest
cell leaves it no later than the latest unpadded branch. A first trial padded tap 0 (-0.14 ns) as well. A clkbuf_2
there overshot that branch, and two faults showed. Setup at ss fell from +0.387 to +0.314 ns on a filter-bank path
that tap 0 launches. The two filter-bank SRAM clock pins hang below tap 0, and they came out 0.06 and 0.07 ns late
against the register mean, because the ECO had judged every branch from its offset measured before any change. The
rule above now leaves tap 0 as built, and each branch starts from its estimated offset after the changes above it.

The ECO report on the rebuilt layout::

  latest register branch without delay cells +0.041 ns from the register mean
  clock_tap_5      routed -0.212 ns, now -0.203 ns, window -0.079 to +0.056
  clock_tap_5      add sky130_fd_sc_hd__clkbuf_2, foretold -0.002 ns
  clock_tap_5      after +0.001 ns
  15 branches changed, 15 nets routed again

The project's clock report on the final database with the flow's parasitics (``clock_report.txt``):

============== ==================== ==================== ====================
figure         abf984c              5ea2b51              limit
============== ==================== ==================== ====================
clk_core, ss   2.984 to 3.365 ns    3.087 to 3.365 ns    3.5 ns
skew, ss       0.381 ns             0.279 ns             0.7 ns
clk_core, ff   1.154 to 1.298 ns    1.169 to 1.298 ns    3.5 ns
skew, ff       0.144 ns             0.129 ns             0.7 ns
SRAM pins, ss  0.035 to 0.139 early 0.044 to 0.139 early 0 to 0.2 early
clk_ctl, ss    -0.048 ns            -0.051 ns            0.3 ns
============== ==================== ==================== ====================

The earliest sink is now a scan lockup latch on tap 0 (``scan_lockup_0_0``, 3.087 ns). Over flip-flops alone the
spread is 3.134 to 3.365 ns (0.231 ns), the early end being tap 0's registers. The flow's worst clk_core setup at ss
went from +0.387 to +0.394 ns and its worst hold at ff from +0.061 to +0.063 ns.
