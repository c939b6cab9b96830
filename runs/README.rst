Runs
====

Every run that decided something, in order. WNS and hold are the worst clk_core figures at ss_100C_1v60 (setup) and
ff_n40C_1v95 (hold) in func mode, from the flow's own timing unless the run is a sign-off run. Overflow is the global
router's, DRC the detailed router's or the deck's count. Area is the standard-cell area (macros excluded).

=================== ======== =================== ========== ====== ======== ========== ========= ============ ========
Run                 Commit   Stage reached       WNS ns     TNS ns Hold ns  Overflow   DRC       Area um2     Record
=================== ======== =================== ========== ====== ======== ========== ========= ============ ========
synth-acs           2dfa38b  synthesis (8/16/32)  -         -      -        -          -         613,420 (8)  synth_acs
bench-1             2dfa38b  RTL bench           -          -      -        -          -         -            bench_integration
place-1             8975697  detailed placement  +0.571     0      +0.623   -          -         613,420      place_1
cts-1 (6 variants)  8975697  clock trees         -          -      -        -          -         -            cts_1
route-1             (a)      detailed route      +0.652     0      +0.083   0          0         -            route_1
signoff timing1     route-1  timing sign-off     -1.161     -9.94  -1.296   -          -         -            route_1
signoff timing2     route-2  timing sign-off     0 (latch)  0      +0.059   0          0         -            route_1
signoff timing3     route-3  timing sign-off     0 (latch)  0      +0.023   0          0         -            route_1
signoff full1       route-3  whole sign-off      0 (latch)  0      +0.039   0          0 (deck)  737,954      signoff
signoff full2       route-3  whole sign-off      0 (latch)  0      +0.037   0          0 (deck)  739,806      signoff
signoff b-full4     route-4  whole sign-off      0 (latch)  0      +0.027   0          0 (deck)  738,697      signoff
cts-2 (10 trials)   63b2f5d  clock trees, route  +0.433     0      +0.097   0          0         -            cts_1
signoff full5       63b2f5d  whole sign-off      0 (latch)  0      +0.059   0          0 (deck)  736,359      signoff
probe pll-hold      b82384e  RTL bench (probe)   -          -      -        -          -         -            pll_hold_probe
signoff full6       9585bc0  whole sign-off      0 (latch)  0      +0.059   0          0 (deck)  736,359      signoff
cts-3               abf984c  routed clock ECO    +0.387     0      +0.061   0          0         -            cts_1
signoff full7       abf984c  whole sign-off      0 (latch)  0      +0.056   0          0 (deck)  736,324      signoff
cts-4               5ea2b51  routed clock ECO    +0.394     0      +0.063   0          0         -            cts_1
signoff full8       5ea2b51  whole sign-off      0 (latch)  0      +0.059   0          0 (deck)  736,319      signoff
release-1           9293537  clean make signoff  0 (latch)  0      +0.059   0          0 (deck)  736,319      release_1
probe arm-gain      89c14a8  RTL bench (probe)   -          -      -        -          -         -            arm_gain_probe
probe arm-gain-2    88043d1  RTL bench (probe)   -          -      -        -          -         -            arm_gain_probe
mutants pat12       e10fdb3  mutants, patience   -          -      -        -          -         -            mutant_proofs
probe survivors     96534cf  RTL bench (probe)   -          -      -        -          -         -            control_survivors
probe proof-9       1f8b033  module proof        -          -      -        -          -         -            mutant_proofs
release-2           ab115b8  clean make signoff  0 (latch)  0      +0.059   0          0 (deck)  736,319      release_2
probe p18           bb64b16  RTL bench (probe)   -          -      -        -          -         -            mutant_proofs
bench18             c3c52cc  bench, mutants      -          -      -        -          -         -            mutant_proofs
signoff full9       c3c52cc  whole sign-off      0 (latch)  0      +0.059   0          0 (deck)  736,319      signoff
release-3           573ee5f  clean make signoff  0 (latch)  0      +0.059   0          0 (deck)  736,319      release_3
signoff full10      b2569b4  whole sign-off      0 (latch)  0      +0.059   0          0 (deck)  736,319      signoff
release-1.0         47fa0a5  make signoff, bars  0 (latch)  0      +0.059   0          0 (deck)  736,319      release_1_0
probe arm-gain-3    86334d8  RTL bench (probe)   -          -      -        -          -         -            arm_gain_probe
eco-1.1             7bfef15  ECO, flow timing    +0.380     0      +0.064   0          0         -            eco_1_1
release-1.1a        9f0e350  clean make signoff  0 (latch)  0      +0.058   0          0 (deck)  736,576      release_1_1
release-1.1         c154a42  make signoff, bars  0 (latch)  0      +0.058   0          0 (deck)  736,606      release_1_1
power-analysis      c4b7d6e  workload, counts    -          -      -        -          -         -            power_1_1
cts-1.2 (12 trees)  200710a  clock trees         -          -      -        -          -         -            clock_1_2
attempt-1           d78b7f8  whole sign-off      0 (latch)  0      +0.048   0          0 (deck)  724,262      power_1_2
attempt-2           f571301  power check         -          -      -        -          -         -            power_1_2
attempt-3           (b)      power check         -          -      -        -          -         -            power_1_2
release-1.2         ba0cf44  make signoff, bars  0 (latch)  0      +0.057   0          0 (deck)  723,479      release_1_2
power-analysis-1.3  7f3fb64  workload, counts    -          -      -        -          -         -            power_1_3_analysis
rtl-checks-1.3      52c7b9c  RTL benches, proof  -          -      -        -          -         -            units_1_3
bench-1.3           52c7b9c  bench, mutants      -          -      -        -          -         -            release_1_3
clock-1.3 (a to f)  (c)      recovered layout    +1.037     0      +0.052   0          0         -            clock_1_3
signoff-1.3         91382b8  whole sign-off      0 (latch)  0      +0.045   0          0 (deck)  727,539      release_1_3
release-1.3         91382b8  make signoff, bars  0 (latch)  0      +0.045   0          0 (deck)  727,539      release_1_3
bench-1.4           b713570  bench, mutants      -          -      -        -          -         -            bench_1_4
spares-1.4          19856fc  spare plan, table   -          -      -        -          -         -            spares_1_4
signoff-1.4         c0a287e  whole sign-off      0 (latch)  0      +0.045   0          0 (deck)  737,690      release_1_4
release-1.4         11b4818  make signoff, bars  0 (latch)  0      +0.045   0          0 (deck)  737,690      release_1_4
eco-1.4-test        8f406ec  metal-only ECO      0 (latch)  0      +0.045   0          0         -            eco_1_4_test
eco-1.4-signoff     (d)      whole sign-off      0 (latch)  0      +0.045   0          0 (deck)  737,690      eco_1_4_test
bench-1.5           c15d5a7  bench (new runs)    -          -      -        -          -         -            bench_1_5
release-1.5         05fed92  make signoff        -3.925 (e) 0      +0.038   0          0 (deck)  -            release_1_5
mutants-1.5         2a3c5b1  bench, mutants      -          -      -        -          -         -            mutants_1_5
layout-1.5b         2712bd1  flow, spare table   -3.923 (e) 0      +0.039   0          81 router -            layout_1_5
release-1.5b        7ce9c99  make signoff        -4.077 (e) 0      met      -          0 (deck)  -            release_1_5
layout-1.5c         db555ce  flow, spare table   +0.758     0      +0.037   0          0         -            layout_1_5
release-1.5c        383bfe4  make signoff        -4.076 (e) 0      +0.036   0          0 (deck)  -            release_1_5
clock-1.5d (10)     (f)      clock trees         -          -      -        -          -         -            layout_1_5
layout-1.5d         50e7aaa  flow, clock report  +0.771     0      +0.025   0          0         -            layout_1_5
release-1.5d        50e7aaa  make signoff        -4.071 (e) 0      +0.025   0          0 (deck)  -            release_1_5
shift-skew-tt-1.5d  50e7aaa  shift skew at tt    -          -      -        -          -         -            release_1_5
=================== ======== =================== ========== ====== ======== ========== ========= ============ ========

(a) route-1 and the routes behind timing2 were made by earlier versions of the back-end scripts, which were committed
as they stood after route-3 (9fea83a). Route-3 and the sign-off runs full1 and full2 are on that flow.

A setup figure of 0 (latch) is a scan lockup latch that borrows time behind a falling-edge rx capture flop. Every
flop-to-flop path has positive slack in those runs (clk_core +0.65 ns at ss on route-1's extracted wires).

``clock_report.txt``, ``capture_window.txt`` and ``shift_skew.txt`` are the project's clock, capture-window and shift-
skew checks on the final database of full8 (the flow of 5ea2b51) with its extracted parasitics. ``handoff_views.rst``
records the check of the hand-off timing views. ``release_1.rst`` and ``release_2.rst`` record ``make signoff``
from a clean checkout, which reproduced full8, and ``release_3.rst`` the same on commit 573ee5f, which reproduced full9.
``release_1_0.rst`` records release 1.0: ``make signoff`` from a clean clone of 47fa0a5 and the sign-off command with
the release bars on its build, both SIGNOFF PASS with every figure of full10. ``timing_excerpt.rst`` gives the worst paths of full10's timing and the SRAM read and write slack (from
``worst_paths.txt`` and ``sram_paths.txt``), ``decoder_paths.txt`` the decoder-to-frame-output paths, and
``model_check.rst`` the hand-off timing models against the block (``model_check.txt``). ``unit_sizes.txt`` gives the
cells of each unit of the frozen RTL.

Release 1.1: ``eco_1_1.rst`` records the ECO on the 1.0 layout (``crx_top_1_1_eco.png`` is its picture), and
``release_1_1.rst`` the release run release-1.1, ``make signoff`` from a clean clone of c154a42 and the sign-off
command with the release bars on its build, and the earlier attempt release-1.1a. ``release_1_1/`` holds the tables of
the project's checks on 1.1's layout (written by that run), ``release_1_1/baseline/`` those of the 1.0 layout read
from its DEF, and the comparisons with 1.0 (``compare_1_0.txt``, ``compare_baseline.txt``, ``signoff_compare.txt``,
``def_compare.txt``, ``gds_compare.txt``). ``arm_gain_probe.rst`` also records the assertion's sweep and probe
arm-gain-3. ``signoff.csv`` holds the recorded figures of both releases, ``crx_top`` for 1.0 (full10) and
``crx_top_1_1`` for 1.1 (release-1.1).

Release 1.2: ``power_1_1.rst`` records the power analysis of 1.1 before any change (``power_1_1/`` its tables, from
run power-analysis), ``clock_1_2.rst`` the trials of 1.2's clock tree, and ``power_1_2.rst`` the three attempts at
the power goal. ``release_1_2.rst`` records the release run release-1.2, ``make signoff`` from a clean clone of
ba0cf44 and the sign-off command with the release bars on its build. ``release_1_2/`` holds the tables of the
project's checks on 1.2's layout, its power by class and unit (``power/``, ``power_compare.txt``) and the
comparisons with 1.1 (``compare_1_1.txt``). ``crx_top_1_2_routed.png`` is 1.2's routed layout.
``signoff.csv`` holds ``crx_top_1_2`` for 1.2 (release-1.2).

Release 1.3: ``power_1_3_analysis.rst`` records the power analysis on release 1.2 before the RTL change
(``power_1_3_analysis/`` its tables), ``units_1_3.rst`` the unit benches on 1.3 and 1.1, ``rtl_equivalence_1_3.rst``
the RTL check of 1.3 against 1.1, ``clock_1_3.rst`` the trials of 1.3's clock tree, and ``power_1_3.rst`` its power
beside 1.2's and 1.1's. ``release_1_3.rst`` records the sign-off run signoff-1.3 in the development build and the
release run release-1.3, ``make signoff`` from a clean clone and the sign-off command with the release bars on its
build. ``release_1_3/`` holds the tables of the project's checks on 1.3's layout, its power by class and unit, the
mutants beside 1.1's and the comparisons with 1.2 and 1.1. ``release_rebuilds.rst`` records the rebuilds of 1.0,
1.1 and 1.2 from their release commits. ``crx_top_1_3_routed.png`` is 1.3's routed layout. ``signoff.csv`` holds
``crx_top_1_3`` for 1.3 (release-1.3).

Release 1.4: ``bench_1_4.rst`` records the bench, the unit benches and the mutants on 1.4's RTL, with the
demapper's write-priority test, ``spares_1_4.rst`` the spare plan and the spare-cell table, and
``spare_checks_1_4.rst`` the project's checks that exempt the spares. ``release_1_4.rst`` records the sign-off run
signoff-1.4 in the development build and the release run release-1.4, ``make signoff`` from a clean clone and the
sign-off command with the release bars on its build. ``release_1_4/`` holds the tables of the project's checks on
1.4's layout, the RTL check against 1.3, the spare-cell table, its power by class and unit, the mutants beside
1.3's and the comparison with 1.3. ``eco_1_4_test.rst`` records the test of the metal-only ECO stage on a copy of
1.4's layout. ``crx_top_1_4_routed.png`` is 1.4's routed layout and ``crx_top_1_4_eco.png`` its ECO cells and
spare groups. ``signoff.csv`` holds ``crx_top_1_4`` for 1.4 (release-1.4).

(e) shift-mode scan_en at ss, listed in ``signoff/pending``; func-mode setup is met. ``release_1_5.rst`` records the
four release runs of 1.5: release-1.5 (SIGNOFF FAIL on mutants, clocks and goals), release-1.5b (SIGNOFF FAIL on
the antenna and routing rules at the spares' blockages), release-1.5c (SIGNOFF OPEN on slack, clocks and goals, every
failed item under its pending row) and release-1.5d (SIGNOFF OPEN on the shift-mode scan_en items alone).
``release_1_5/``, ``release_1_5b/``, ``release_1_5c/`` and ``release_1_5d/`` hold the project's checks on each run's
build, with power tables and the comparison with 1.4 from the last three. ``layout_1_5.rst`` records the clock tree's
planning and layout-1.5b, layout-1.5c and layout-1.5d, the development builds of the last three runs' flows, with
the clock trials of the fourth, ``detector_1_5.rst``, ``frame_number_1_5.rst``, ``scan_enable_1_5.rst`` and
``reset_bypass_1_5.rst`` the mends, and ``mutants_1_5.rst`` the bench's answer to the mutant survivors.
``signoff.csv`` holds ``crx_top_1_5`` from release-1.5d, and ``crx_top_1_5_routed.png`` is its layout.

(f) trials of the clock stage alone on release-1.5c's synthesis and placement, with uncommitted versions of the clock
scripts between f3d96f5 and 50e7aaa; ten are in ``layout_1_5.rst``, and the last of them is the stage that 50e7aaa
builds.

(d) the metal-only ECO test's layout (``make metal-eco-signoff`` at f187cc0, the stage of 8f406ec), with
``signoff/crx_top_1_4_eco.toml``, run eco-1.4-signoff; SIGNOFF FAIL on the checks that the test's mutant fails by design.

(b) f571301 with banks of up to 16 bits in ``flow_1_2/config.tcl``, not committed. Only its power was signed off;
the flow's own timing met, and clk_core's insertion reached 3.506 ns at ss, over the cap.

(c) the trials of ``clock_1_3.rst`` ran on uncommitted versions of the clock scripts between 52c7b9c and 2689ba1;
the figures are trial f's, the layout that 2689ba1 builds.

Frozen floorplan
----------------

The floorplan of the frozen RTL (commit 7450a2b), from sign-off's placement figures of run full1:

================================= =================================
die                               3,047.96 x 2,040.00 um, 6.218 mm2
core                              3,027.72 x 2,018.24 um, 6.111 mm2
standard cells (placed)           737,954 um2, 75,085 cells
macros                            2,198,103 um2, nine SRAMs
utilization (cells, taps, SRAMs)  49.1%
================================= =================================

The specification's outline (3:2 at 46% starting utilization, sized from the synthesized area) was held as a goal on
``die_area_um2`` in the sign-off configuration from the RTL freeze on. The locked limits now hold it as two goals,
``die_area_um2`` at most 6,220,000 and ``die_aspect`` between 1.48 and 1.52, first judged in full10 (6,217,838 um2,
1.4941).
