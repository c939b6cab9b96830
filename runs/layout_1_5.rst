Layout of release 1.5
=====================

Release 1.5 is a new layout of the 1.5 RTL (commit 35e3b17, with the detector's window sums) on release 1.0's
outline, pins, SRAM places and grid, built by ``make signoff-1.5`` in a clean clone at 6 threads. Synthesis gave
71,520 cells and 15,887 clk_core sinks, against 11,175 in 1.4. The routed and recovered layout uses 52% of the
core, with no router DRC and no antenna violation.

With 1.3's tree the new detectors took clk_core's latest sink to 4.018 ns at ss without derates (4.219 ns with
them). The paths of the latest sinks showed three causes. The detectors' unit gates were copied by register count
alone, so one copy of 102 registers spread over 450 by 600 um and got a six-stage tree. Every quarter's unit gates
hung on one driver beside the quarter (up to 66 gates), whose 0.5 ns slew slowed each gate as well. And groups made
by count, of unit gates and of a tap's inferred gates, could reach across the FFT's RAM (one group of seven gates
spanned 530 um). We now copy unit gates in compact banks of at most 24 registers within 150 um, which each gate
drives itself. Each half's unit gates get an inverter of their own beside the half's centre, and groups are kept
within 400 um (unit gates) and 250 um (inferred gates).

=========================================== ======================= ============== ============================
Tree (clk_core at ss, without derates)      CTS estimate            routed         note
=========================================== ======================= ============== ============================
1.3's tree, 1.5 RTL (working copy)          3.615 to 3.977          3.692 to 4.018 detect copies 6 stages deep
unit gates split by span, 2-level drivers   3.189 to 3.709          -              driver inverter at fo 32
compact banks, groups of 16 (committed RTL) 2.955 to 3.392          2.941 to 3.515 FFT group across the RAM
centre inverter for unit gates, span limits 2.780 to 3.150          2.773 to 3.144 the layout as built
=========================================== ======================= ============== ============================

With the 5% late derate the latest sink is about 3.30 ns, 0.20 ns under the 3.5 ns cap, and the derated skew about
0.67 ns against 0.7. Both are estimates from the flow's own report: the clock report has not yet run on this
layout. Setup at ss is 1.014 ns and hold at ff 0.045 ns in func mode.

Open points
-----------

- Shift mode misses setup at ss by 3.842 ns on five falling-edge rx capture flops: scan_en now arrives 16 ns after
  the register mean, and its 5 ns buffer tree leaves no room in the half cycle to those flops.
- The hand-off stops at the drop-in check, since both source constraints now differ from release 1.1's and the
  written shift constraints differ beyond the reference pins.
- The sign-off run, the project's checks and the power figure were still to come when this record was written.
- The derated skew keeps only about 30 ps of margin.
