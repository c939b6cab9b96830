Release 1.5
===========

Release 1.5 has had four release runs. The first, release-1.5, was on commit 05fed92: the 1.5 RTL (the detectors' window sums and sign-change search, the frame-end step
of the frame number, the detector's hold assertion and the test-mode reset bypass) laid out anew on release 1.0's
outline, pins, SRAM places and grid, with ``signoff/crx_top_1_5.toml`` (the locked limits, the shared settings and a
goal of at most 100 mW on ``power_mw``). The release run, release-1.5 in the run table, is ``make signoff
SIGNOFF_FLAGS=--record`` in a fresh clone of 05fed92 with an empty build folder, at 8 threads on 15 cores. It shared
the machine with two CI runs. The sign-off with the release bars was not run, since the release run did not pass.

Layout
------

Synthesis to hand-off took 25 min (12:07 to 12:33)::

  synthesis: 70872 cells and 32 tie cells; 508 clock gates for 3759 bits
  544 gates, 508 moved to scan_en, 0 tie cells removed
  8 chains of 2065 to 2092 flops, 8 lockup latches, 1127 scan_en buffers for 17173 pins
  spare plan: 81 groups (80 on the grid, 1 at half pitch), 972 cells with 0 extra ties
  gds: build/1_5/build/flow/recover/crx_top.gds, 721 cells, 475 pin shapes copied to datatype 20
  54e2831f17bcfa57baed90760e72b6af68dc521bb1170c4481282113ace99d9d  build/1_5/handoff/crx_top.gds
  crx_top.func.sdc against 1.1's: equal with the reference pins set aside
  crx_top.shift.sdc against 1.1's: only the listed scan_en differences
  crx_top.lef against 1.1's: 181 and 181 pins; differences in shapes, layers, direction or use: none
  crx_top.lef against the 1.5 GDS: lef-gds: 181 pins, 475 pin shapes, 0 faults
  views: PASS, capture window: PASS, model check: PASS

Sign-off
--------

The sign-off command ran from 12:33 to 14:41 on the loaded machine; the whole target took 153 min 21 s and ended
with exit 2::

  PASS  design 14/14, size 2/2, structure 7/7, equiv 6/6, bench 17/17, coverage 3/3, crossings 10/10,
        antenna 1/1, placement 4/4, lvs 12/12, grid 7/7, electrical 19/19, parasitics 3/3, corners 12/12,
        power 5/5, rtl 7/7, exceptions 3/3, sdc 24/24, constrained 19/19, ir 2/2, routing 6/6, macros 15/15,
        drc 3/3, gatesim 24/24
  OPEN  slack        40 of 42 items passed
        fail setup/shift/ss_100C_1v60: -3.9248 ns, scan_en to u_capture.fall_frame$_DFF_N_/SCE; 5 of 52583 endpoints
        fail setup/shift/tt_025C_1v80: -0.53257 ns, the same 5 endpoints
  FAIL  clocks       13 of 17 items passed
        fail slew/func/tt_025C_1v80: 240.97 ps (at most 150), u_fft.product_im[18]$_DFF_P_/CLK; 7521 of 16637 pins over
        fail slew/shift/tt_025C_1v80: the same
        fail port_skew/shift/ss_100C_1v60/scan_clk: 1.9123 ns (at most 1.2), 487 of 16629 port registers over
        fail pending/port_skew/shift/tt_025C_1v80/scan_clk: nothing fails under the pending row: remove the row
  FAIL  mutants      1 of 2 items passed: 25 of 30 caught (83.3%, at least 85)
  FAIL  goals        4 of 5 items passed: power_mw 101.92 (at most 100)
  figures: bench_symbol_cycles=2435 synth_cells=70904 power_mw=101.92 setup_slack_ns=-3.9248 hold_slack_ns=0.038261
  SIGNOFF FAIL crx_top_1_5 (not signed off): 24 passed; failed: mutants, clocks, goals; open: slack

The shift-mode slack and port skew at ss were listed before the run. The tt port-skew row was removed after it, since
tt meets that bar, and rows were added for the tt clock slew, the mutants and the power goal, so that
``signoff/pending`` now lists every failed item. The run was not repeated with them, and the sign-off with the
release bars was not run. The 15 figures went to ``signoff.csv`` as ``crx_top_1_5``.

Mutant survivors: 8 (a counter bit of FRAMES_ABORTED), 9 and 22 (survivors of earlier releases too), 10 (the
detector's gain reset on ``rst``), 18 (the rx reset's test-mode release), and in control logic 90, 91 and 100 (the
detector's stale-sample flag, the reference of the largest projection and the relaunch counter's reset on arming),
95 (the symbol buffer's overrun reset) and 105 (the channel converter's interpolate flag).


Second release run
------------------

Release-1.5b is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a fresh clone of 7ce9c99 with an empty build
folder, started at 17:40 beside a CI run. The RTL is 05fed92's. The changes are the bench's test-mode rx reset
phase (``mutants_1_5.rst``), unit gates of at most 11 registers, met1 blockages over the spares' open outputs
(``layout_1_5.rst``), the decoder-path check's bound on a route, and the project's checks running whatever the
sign-off's verdict. Its layout is layout-1.5b's, DEF for DEF::

  unit gates: 118 gates, 819 copies in compact banks
  spares: 972 cells on 81 tie nets, 972 met1 blockages on open outputs, nothing else moved
  [WARNING DRT-9934] 41 pins can be entered only through a routing blockage or too near one
  [WARNING DRT-9910] 81 violations are left after 18 rounds; this layout does not close.
  [INFO ANT-0002] Found 484 net violations.
  6b4ab7d389ac9e953daa5e9df7e25ded227f52f51ec8b722c475762746783ed8  build/1_5/handoff/crx_top.gds
  crx_top.lef against the 1.5 GDS: lef-gds: 181 pins, 475 pin shapes, 0 faults
  views: PASS, capture window: PASS

The blockages were squares of the mcon's met1 pad and the met1 spacing, at the spot of each output farthest from
its cell's other pins, which is often at the cell's side. There they shut in 41 pins of neighbouring cells, the
route never closed, and the router's antenna repair, which runs only once the route is clean, never ran. The flow
did not stop, since only the finish stage's wiring check was fatal. The sign-off ran from about 18:40::

  PASS  design 14/14, size 2/2, structure 7/7, equiv 6/6, bench 17/17, crossings 10/10, coverage 3/3,
        placement 4/4, parasitics 3/3, electrical 19/19, corners 12/12, grid 7/7, power 5/5, rtl 7/7, ir 2/2,
        exceptions 3/3, sdc 24/24, constrained 19/19, drc 3/3, lvs 12/12, macros 15/15, gatesim 24/24
  FAIL  antenna      0 of 1: 484 nets break an antenna rule (m_axis_tready on met3 at input6884/A, ratio 580.62)
  FAIL  routing      5 of 7: Metal_Spacing/met1 12 and Short/met1 48, each against a blockage
  OPEN  slack        40 of 42: setup/shift/ss -4.0769 ns, setup/shift/tt -0.61462 ns (scan_en, 5 endpoints)
  OPEN  clocks       13 of 16: slew/func and slew/shift at tt 174.91 ps, 152 of 16637 pins
                     (u_ddc.g_capture[3].sample0_i[6]); port_skew/shift/ss 2.0117 ns

Then mutants passed (2 of 2, 26 of 30 over all modules) and the goals stayed open on power_mw::

  figures: bench_symbol_cycles=2435 synth_cells=70904 power_mw=104.65 setup_slack_ns=-4.0769 hold_slack_ns=0.040862
  SIGNOFF FAIL crx_top_1_5 (not signed off): 23 passed; failed: routing, antenna; open: slack, clocks, goals

Power is 104.65 mW against 101.92 in release-1.5. The 15 figures went to ``signoff.csv`` as ``crx_top_1_5``, in
place of release-1.5's, which are given above. The sign-off with the release bars was not run.

The target then ran the project's checks on the layout, and every one passed: scan shift, the four-state reset on RTL
and netlist, the clock report with derates (clk_core 3.417 ns latest sink and 0.665 ns skew at ss), capture window,
shift skew, SRAM and decoder paths (with the bad copy failing), the spare table (every pin reachable, since it reads
wires and not blockages) and the model check. The power tables put the clock class at 22.04 mW against 13.76 in 1.4,
the sequential at 15.55 against 14.62. Their tables are in ``release_1_5b/``. The whole target took 180 min 38 s and
ended with exit 2 on the sign-off's verdict.

Two commits followed. db555ce makes each blockage the size of the met1 pad alone, since the router keeps its spacing
from a blockage, and keeps it at least a pad and that spacing inside the cell's sides. c77d571 stops the finish
stage when the router's check finds any violation (the regexp gives 81 on release-1.5b's report and 0 on
release-1.5's). Layout-1.5c, that flow in the development build, routes with 0 violations after its antenna repair
(457 nets given jumpers), its final check finds 0 antenna nets, the spare table passes, and the flow's timing is
+0.758 ns setup at ss and +0.037 ns hold at ff in func mode. The third release run is of that flow.

Third release run
-----------------

Release-1.5c is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a fresh clone of 383bfe4 (the flow of db555ce
and c77d571, the RTL of 05fed92) with an empty build folder, from 21:27 beside a development bench build and a CI
run. Synthesis to hand-off took 34 min (21:27 to 22:01). The route closed with no violation after the router's
antenna repair, which gave 457 nets jumpers, and its final check found no antenna net, as in layout-1.5c of the
development build::

  unit gates: 118 gates, 819 copies in compact banks
  spares: 972 cells on 81 tie nets, 972 met1 blockages on open outputs, nothing else moved
  c2543b25bfd646fb8f522176093ff80fec3fb6fb38d22f19eb07504f90c67167  build/1_5/handoff/crx_top.gds
  crx_top.lef against 1.1's: 181 and 181 pins; differences in shapes, layers, direction or use: none
  crx_top.lef against the 1.5 GDS: lef-gds: 181 pins, 475 pin shapes, 0 faults
  views: PASS, capture window: PASS, model check: PASS

The sign-off command took 67 min (22:01 to 23:08)::

  PASS  design 14/14, size 2/2, structure 7/7, equiv 6/6, crossings 10/10, antenna 1/1, bench 17/17,
        placement 4/4, lvs 12/12, rtl 7/7, grid 7/7, electrical 19/19, parasitics 3/3, corners 12/12, power 5/5,
        routing 6/6, exceptions 3/3, sdc 24/24, constrained 19/19, ir 2/2, drc 3/3, macros 15/15,
        coverage 3/3, gatesim 24/24, mutants 2/2
  OPEN  slack        40 of 42: setup/shift/ss -4.0763 ns, setup/shift/tt -0.61133 ns (scan_en to
                     u_capture.fall_frame$_DFF_N_/SCE, 5 of 53281 endpoints)
  OPEN  clocks       13 of 16: slew/func and slew/shift at tt 179.33 ps (u_stf2.fill[6]$_SDFFE_PP0P_/CLK),
                     175 of 16637 pins over; port_skew/shift/ss/scan_clk 2.0219 ns (487 of 16629 registers over)
  OPEN  goals        4 of 5: power_mw 104.6 (at most 100)
  figures: bench_symbol_cycles=2435 synth_cells=70904 power_mw=104.6 setup_slack_ns=-4.0763 hold_slack_ns=0.03647
  SIGNOFF OPEN crx_top_1_5 (not signed off): 25 passed; open: slack, clocks, goals

Every item that fails is on the pending list, so the verdict is OPEN and the target went on to the project's checks.
Each passed: scan shift, the four-state reset on RTL and netlist, the clock report with derates, capture window,
shift skew (every case to 19.8 ns passes, and the 20.2 ns cases fail as they must), SRAM paths, decoder paths (the
bad copy failing), the clock gates, and the spare table. Their tables, as the target wrote them into
``release_1_5/``, are in ``release_1_5c/``. The whole target ended with exit 0 after 103 min 6 s. The 15 figures
went to ``signoff.csv`` as ``crx_top_1_5`` in place of release-1.5b's. The sign-off with the release bars was not
run, since the items under the pending rows would fail it.

====================================== ==================== ==================== ====================
Figure                                 release-1.5          release-1.5b         release-1.5c
====================================== ==================== ==================== ====================
verdict                                FAIL                 FAIL                 OPEN
antenna nets / routing rules           0 / 0                484 / 60             0 / 0
shift setup, scan_en (ss / tt)         -3.925 / -0.533 ns   -4.077 / -0.615 ns   -4.076 / -0.611 ns
scan_en port skew (ss)                 1.912 ns             2.012 ns             2.022 ns
clock pins over 150 ps at tt           7,521 (241.0 ps)     152 (174.9 ps)       175 (179.3 ps)
clk_core insertion / skew, ss, derated 3.302 / 0.667 ns     3.417 / 0.665 ns     3.421 / 0.659 ns
hold (ff)                              +0.038 ns            +0.041 ns            +0.036 ns
power at the workload                  101.92 mW            104.65 mW            104.60 mW
mutants over all                       25 of 30             26 of 30             26 of 30
====================================== ==================== ==================== ====================

The clock class is 22.09 mW of the 104.60 (``release_1_5c/power_compare.txt``). Of the clock tree's own cells, the
route stage's clock ECO pads come to about 3.2 mW in the sign-off's power table (672 ``clkbuf_2``, 105
``clkbuf_4`` and 123 delay buffers), and the drivers of the unit gates' banks to about 2.9 mW (95 ``clkbuf_16``).
The pads bring early branches, mostly the small banks, up to the tree's mean, since the derated skew leaves the raw
arrivals only about 0.37 ns of spread. The slew pins over the bar are again behind unit gates of 10 or 11 registers.

Fourth release run
------------------

Release-1.5d builds the clock structure of 50e7aaa (``layout_1_5.rst``, third layout): each unit gate's banks behind
clock buffers of one gate copy per cluster, the copies on the centre's gate inverters. It is ``make signoff
SIGNOFF_FLAGS=--record THREADS=8`` in a fresh clone of 50e7aaa with an empty build folder, from 03:08 beside a CI run
(``ci.rst``). Synthesis to hand-off took 16 min (03:08 to 03:24). Every stage repeated layout-1.5d of the
development build (the same clock plan, the same 194 branches changed by the route stage's clock ECO)::

  unit gates: 118 gates, 196 copies for clusters of banks, 927 bank buffers
  spares: 972 cells on 81 tie nets, 972 met1 blockages on open outputs, nothing else moved
  default clk_core sinks 15887  insertion 2.810 to 3.191 ns  skew 0.380 ns  register mean 3.042 ns
  194 branches changed, 262 nets routed again
  5c855c8f057f36b5c201989633ae1c40616d59636cb9a9b9883d80897e36e5d0  build/1_5/handoff/crx_top.gds
  crx_top.lef against 1.1's: 181 and 181 pins; differences in shapes, layers, direction or use: none
  crx_top.lef against the 1.5 GDS: lef-gds: 181 pins, 475 pin shapes, 0 faults
  views: PASS, capture window: PASS, model check: PASS

The first sign-off of this build failed the clocks check on the pending row of the tt slew, with nothing under it
(``nothing fails under the pending row: remove the row``), and its power table came to 99.34 mW, so the goal's row
would have failed the same way. That run was stopped at 03:55 before its verdict. The two rows were removed
(fe2bf42), the clone pulled that commit, and ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran again in it. It
rebuilt no stage, since no input of one had changed, and ran the hand-off's model check, the sign-off (56 min,
03:56 to 04:51) and the project's checks, ending at 04:53 with exit 0::

  PASS  design 14/14, size 2/2, structure 7/7, bench 17/17, equiv 6/6, crossings 10/10, coverage 3/3, grid 7/7,
        placement 4/4, parasitics 3/3, electrical 19/19, corners 12/12, antenna 1/1, exceptions 3/3,
        constrained 19/19, sdc 24/24, power 5/5, ir 2/2, rtl 7/7, lvs 12/12, macros 15/15, routing 6/6, drc 3/3,
        gatesim 24/24, mutants 2/2, goals 5/5
  OPEN  slack        40 of 42: setup/shift/ss -4.071 ns, setup/shift/tt -0.59824 ns (scan_en to
                     u_capture.fall_frame$_DFF_N_/SCE, 5 of 52035 endpoints)
  OPEN  clocks       15 of 16: port_skew/shift/ss/scan_clk 2.081 ns (487 of 16629 registers over);
                     slew/func and slew/shift at tt 128.66 ps (u_capture.fall_frame$_DFF_N_/CLK), 0 of 16637 over
  figures: bench_symbol_cycles=2435 synth_cells=70904 power_mw=99.343 setup_slack_ns=-4.071 hold_slack_ns=0.025024
  SIGNOFF OPEN crx_top_1_5 (not signed off): 26 passed; open: slack, clocks

Only the listed shift-mode ``scan_en`` items stay open. Each of the project's checks passed: scan shift, the
four-state reset on RTL and netlist, the clock report with derates, capture window, shift skew (to 19.8 ns; the
20.2 ns cases fail as they must), SRAM paths, decoder paths (the bad copy failing), the clock gates (900, every test
enable on ``scan_en``, none behind another gate, ten SRAM gates), the spare table (193.9 um farthest, every pin
reachable) and the constraints in both modes. Their tables, power tables and the comparison with 1.4, as the target
wrote them into ``release_1_5/``, are in ``release_1_5d/``. The 15 figures went to ``signoff.csv`` as
``crx_top_1_5`` in place of release-1.5c's. The mutants' survivors are those of release-1.5c. The sign-off with the
release bars was not run, since the ``scan_en`` items would fail it.

====================================== ==================== ====================
Figure                                 release-1.5c         release-1.5d
====================================== ==================== ====================
verdict                                OPEN (3 open)        OPEN (2 open)
power at the workload                  104.60 mW            99.34 mW
clock class                            22.09 mW             16.51 mW
clock pins over 150 ps at tt           175 (179.3 ps)       0 (128.7 ps)
clk_core insertion / skew, ss, derated 3.421 / 0.659 ns     3.446 / 0.695 ns
shift setup, scan_en (ss / tt)         -4.076 / -0.611 ns   -4.071 / -0.598 ns
scan_en port skew (ss)                 2.022 ns             2.081 ns
hold (ff)                              +0.036 ns            +0.025 ns
clock gates / bank buffers             1,523 / 0            900 / 927
cells placed                           81,171               80,825
====================================== ==================== ====================

The clock class falls by 5.58 mW (``release_1_5d/power_compare.txt``); the sequential and macro classes are as in
1.5c and the combinational class 0.31 mW higher. The derated skew keeps 5 ps of margin against the 0.7 ns cap and
the insertion 54 ps against 3.5 ns (``release_1_5d/clock_report.txt``).

The release target runs the shift-skew check at ss and ff. For the tt column of the ``scan_en`` rule in
*Integration*, Scan, the same target ran afterwards at tt alone on the release clone's final database and tt SPEF
(``make shift-skew CHECK_CORNERS=tt_025C_1v80`` with ``CHECK_DB`` and ``CHECK_SPEF`` naming them and the checks'
folders outside the clone, 4 threads); its table is ``release_1_5d/shift_skew_tt.txt``::

  corner         before_rise after_rise before_fall after_fall
  tt_025C_1v80         4.076      0.351       2.618     -1.138
  link setup / hold with the pins 10 ns apart: at least 6.957 / 9.211 ns (rx_clk 10 ns early); shift skew: PASS

Not run in release-1.5
----------------------

The project's checks on the final layout (``make checks-final-1.5``: clock report with derates, scan shift, four-state
reset, shift skew, SRAM and decoder paths, spare table, power tables and the comparison with 1.4) did not run in the
release target, which stops when the sign-off fails. Where they were run afterwards on the same build, their tables
are in ``release_1_5/``; otherwise the derated clk_core insertion of 1.5 has only the flow's estimate, about 3.30 ns
for the latest sink (``layout_1_5.rst``).
