Test of the metal-only ECO stage of release 1.4
===============================================

Release 1.4 carries spare cells so that later fixes can be made in metal alone (design review RS-4). This run
tests the stage that makes such a fix, ``make metal-eco``, on a copy of 1.4's routed layout. The change is the kind
a release 1.5 could need: REVISION moves to 0x00000105, and one control mutant of 1.4's draw goes in as if it were
a logic fix. Nothing of this run is released. The copy is ``build/metal_eco/start``, taken from the development
build of 1.4 at c0a287e (87 spare groups, 1,044 spares), and the make target checks that it is still byte-equal to
``build/1_4/eco/final`` before the whole sign-off runs.

How the stage works
-------------------

A change file (``eco/revision_1_5_test.json``) gives the netlist change in gate terms: new cells by kind with the
nets on each pin, existing pins that move to another net or are tied off, and tie outputs that move. The stage then
runs these steps, each a make target with ``METAL_ECO_START``, ``METAL_ECO_CHANGE`` and ``METAL_ECO_OUT``:

========================= ===================================================================================
Step                      What it does
========================= ===================================================================================
plan                      ``flow_1_4/metal_eco.py`` takes for each new cell the nearest unused spare of its kind
                          whose pins a via can still reach (no met1 of another net or rail within spacing of the
                          mcon), measured from the drivers of its inputs and the loads of its output. A freed
                          input goes to the nearest group's tie, LO or HI, and a used spare's inputs leave their
                          group tie. Every changed net must keep one driver.
edit                      ``flow_1_4/metal_eco.tcl`` makes the connections in the routed database, stops if any cell
                          or place changed, and removes the wires of the changed nets.
route                     the changed nets route on met1 to met4 in a copy where every other net is held as special
                          wiring (``flow_1_4/metal_eco_route.tcl``, with release 1.1's ``flow/eco_hold.py``).
                          Antennas are repaired by jumpers alone; the session stops if a cell was added or a
                          violation is left.
final, GDS                release 1.1's final stage (rule and wiring check, extraction, timing, electrical stop) and
                          GDS writer
compare, report           ``scripts/gds_compare.py --metal-only`` and ``flow_1_4/metal_eco_report.py``
========================= ===================================================================================

The change
----------

REVISION bit 0 moves from its tie cell's LO output to HI (``u_csr.u_revision_00``). No gate is needed for that.

The mutant is the first one in control logic of 1.4's sign-off draw whose netlist change needs a new gate. The draw
is the quality run's ``mutants/mutants.csv`` of 18:13 (sha256 880f069b...), the one that
``runs/release_1_4/mutants_1_3.txt`` lists. The first three control mutants could be made by wiring alone:

======= ================================================ ============================================================
Mutant  Change                                           Gate-level change in 1.4's netlist
======= ================================================ ============================================================
90      ``arm[3]`` compares the slot state with OFF      the four loads of ``_002090_`` and ``_002091_`` (!arm, arm)
        instead of SEARCH                                that reach u_stf3 move to ``_002119_`` and ``_002120_``
                                                         (slot_on and its inverse). Every u_stf3 register reaches
                                                         slot_state[3] only through those two nets.
91      ``product_tap_done`` stuck at 0 in               pin C of ``_068489_`` (the and3 into sum_tap_done's D) tied
        sum_tap_done's AND                               low
92      bit 7 of ``index + 1`` stuck at 1 in slot 0      pin B2 of ``_062757_`` (index[7]'s D) moves from
                                                         ``_010045_`` (!sum7 or clear) to ``net2354`` (the clear
                                                         term)
93      u_stf0's ``relaunch`` inverted                   needs new gates, below
======= ================================================ ============================================================

These three were found by reading the netlist and were not each proved by equivalence.

The changed RTL is 1.4's with ``u_revision_00`` a ``crx_revision_one``, and ``relaunch`` of u_stf0 inverted by a
parameter that only u_stf0 sets (``eco/revision_1_5_test.patch``, applied to copies in ``build/metal_eco/src``). The
bench's copy of the package expects 0x00000105. ``design_1_4_eco.json`` names these copies.

Synthesis had built relaunch once as ``net3207`` (!relaunch), but also folded its conditions into the hold terms of
u_stf0's ``count`` and ``span``, and ``received`` is only written in the WAIT branch, which the mutant makes
unreachable. The netlist change therefore has five parts:

* a spare inverter on ``net3207``, whose three loads take its output
* a spare a21oi giving count's new hold term, !(rst or (taken branch and LOCK)), on all three inputs of the term's
  own and3 (``_075328_``), which keeps driving the twelve count pins
* the same for span with DOWN, on the three inputs of ``_075295_``
* received's update gate (``_065843_``, a nand2) takes !rst on both inputs, so it updates only in reset
* the only reader of ``cordic_normalized`` (``_073512_/A2``, in the dead WAIT branch) is tied low, since the
  resynthesis drops that register as unused and the equivalence otherwise leaves it undecided

Spares used
-----------

From ``build/metal_eco/test/report.txt``. The distance is from the middle of the drivers and loads on the cell's
nets.

================================ ================= ============== ===================== ==============
Cell of the change               Spare             Kind           Place (um)            Distance (um)
================================ ================= ============== ===================== ==============
eco_u_stf0_relaunch_inverter     spare_g66_inv     inv_2          (2317.48, 1438.88)    112.73
eco_u_stf0_count_hold            spare_g66_a21oi   a21oi_2        (2303.68, 1438.88)    161.43
eco_u_stf0_span_hold             spare_g53_a21oi   a21oi_2        (2442.60, 1218.56)    206.01
================================ ================= ============== ===================== ==============

The spare flops (``spare_*_sdfxtp``) were not exercised: this change needs no register, so the stage's handling of
a spare flop's clock and scan pins is untested. 85 a21oi, 86 inverters and 87 of every other kind are left.

The plan moved one tie output, moved 10 pins, tied one pin off (to ``spare_g66_tie_low``) and created three nets,
so 19 nets were routed again with every other net held:

================================== =============== ============== ============================================
Net                                Wire before um  Wire after um  Why it changed
================================== =============== ============== ============================================
eco_u_stf0_relaunch_n              -               124.51         new, the inverter's output
eco_u_stf0_count_hold              -               165.96         new
eco_u_stf0_span_hold               -               207.74         new
net3207                            53.94           136.02         loads moved, drives the spare inverter
_021709_, net2449, _002139_,       326.15, 15.74,  555.19, 180.81 inputs of the two a21oi spares
net6148                            34.52, 375.87   212.20, 615.60
_022843_, _022844_, _022860_,      10.04, 5.47,    4.00, 4.80,    lost the and3 or nand3 pin they drove
_022877_, _022878_                 1.84, 4.37,     0, 0,
                                   13.72           10.78
net4930, net5488                   464.44, 187.38  454.92, 31.17  received's update gate
spare_g53_tie_low,                 35.08, 70.59    32.02, 203.56  spare inputs left the tie, the tie-off joined
spare_g66_tie_low
u_stf0.cordic_normalized           170.09          36.08          its reader tied off
u_csr.revision[0]                  7.95            8.19           driver moved from LO to HI
================================== =============== ============== ============================================

Results
-------

The router's held session had one violation after its first pass and none after the second (its last full check of
the copy lists 17,361 off-grid and spacing markers on held shapes, as in release 1.1's ECO). It found no antenna
violation after global route or after detailed route, so no jumper was needed, and it added no cell. The final stage's rule check and wiring check found
nothing, and no pin is over its slew, capacitance or fanout limit.

Timing before and after, from the sign-off's slack check on the start and on the ECO's layout (``--only slack``,
runs metal_eco_timing_start and metal_eco_timing), in ns:

========================================= ========= =========
Figure                                    Start     ECO
========================================= ========= =========
worst flop setup, func ss (clk_core)      1.276     1.276
hold, func ff                             0.044548  0.044548
hold, func ss                             0.44113   0.44128
output hold, func ff                      0.20359   0.20355
output setup, func ss                     4.353     4.3532
========================================= ========= =========

Every other slack item moved by under 1 ps. The flow's own timing (``report.txt``) moved only in clk_core hold at
ss, from 0.531 to 0.529 ns.

Sign-off, in parts, with ``signoff/crx_top_1_4_eco.toml``:

============================================== ================================================================
Run                                            Result
============================================== ================================================================
``make metal-eco-equivalence``                 equiv PASS (6 of 6, the ECO's netlist against the resynthesized
                                               changed RTL), frozen PASS (6 of 6); the start under the same
                                               check fails at 118 registers, ``u_csr.s_axil_rdata[0]`` and
                                               u_stf0's
layout and logic checks (metal_eco_layout)     size, structure, placement, macros, grid, routing, antenna and
                                               frozen PASS; cells_added, cells_moved and cells_removed 0,
                                               cells_resized 0, nets_rerouted 19, router violations 0; goals
                                               fails only on the two figures that this partial run does not
                                               measure (power_mw, bench_symbol_cycles)
slack, electrical (metal_eco_timing)           PASS, 42 of 42 and 19 of 19
============================================== ================================================================

The whole sign-off run (``make metal-eco-signoff``, ``signoff run signoff/crx_top_1_4_eco.toml -j 8`` on its own
``--out`` folder, run eco-1.4-signoff) took 33 min 12 s and ended SIGNOFF FAIL, 23 passed, on the checks that
the test's mutant fails by design::

  PASS  equiv        6 of 6 items passed   (the ECO netlist against the resynthesized changed RTL)
  PASS  frozen       6 of 6 items passed   (base_layers, placement, pins, pin_order, outline, ports)
  PASS  rtl          7 of 7 items passed
  PASS  slack        42 of 42 items passed
  PASS  electrical   19 of 19 items passed
  PASS  antenna, placement, routing, grid, macros, lvs, drc, clocks, sdc, exceptions, constrained, crossings
  FAIL  bench        8 of 17 items passed  (slot 0 loses its frames in 9 of 12 runs: mutant 93)
  ERROR coverage, mutants, power, ir       (each needs a passing workload run)
  FAIL  gatesim      6 of 24 items passed  (the routed netlist fails the same runs as its RTL)
  ERROR goals        6 of 8 items passed   (bench_symbol_cycles and power_mw not measured)
  ERROR record                             (no row for crx_top_1_4_eco, which is not released)
  cells_added 0, cells_moved 0, cells_removed 0, cells_resized 0, nets_rerouted 19, hold 0.044548 ns, DRC 0

The registers run passes its REVISION checks at 0x00000105 and fails only on slot 0's frames and counters. The
failures are the mutant's, which the bench is meant to catch, so they stand in ``signoff/pending`` under
``crx_top_1_4_eco`` with that reason, and the verdict with those rows is expected to be SIGNOFF OPEN. That was not
seen in a run: the rows were written after this run, and the run was not repeated. The metal-only judgement itself,
``frozen`` with ``base_layers``, passed, and so did equivalence, layout, DRC, LVS and timing.

GDS comparison
--------------

``build/metal_eco/test/gds_compare.txt`` compares the start's GDS with the ECO's:

::

  below mcon: 32 layers compared within 1 um of each of the 901 changed vias and wires, cells and placements
  compared everywhere: no difference

  from mcon up, top cell     removed     added
  VIA_L1M1_PR                     18        19
  VIA_M1M2_PR                     52        47
  VIA_M2M3_PR                     45        67
  VIA_M3M4_PR                     15        96
  68/20 shapes                    92        30
  69/20 shapes                    80        74
  70/20 shapes                    50       131
  71/20 shapes                     9        76

Every changed via and wire lies on one of the 19 nets above, and met5 is unchanged.

What failed on the way
----------------------

Before 1.4's spares existed, the stage was developed on copies of 1.3's and of 1.4's layout with seven spare
groups placed by hand.

* The first change inverted only ``net3207``. The equivalence left ``u_stf0.cordic_normalized`` undecided. With its
  reader tied off, it found ``count``, ``span`` and ``received`` (18 registers) different, since synthesis had
  built their hold terms from relaunch's conditions. The hold terms above fixed both.
* The second form moved 31 pins, all loads of the hold nets among them, to the spares. On the development copy one spare sat 824 um
  from its loads, and the final stage stopped on slews up to 3.3 ns. Driving the terms' own gates instead left 10
  pin moves and a single load per spare.

Checks seen failing
-------------------

``make metal-eco-bad`` on the start (each must fail, and the target passes when all four do):

* the plan, on a change that asks for an xnor3: "bad: no unused xnor3 spare"
* the edit, on an edit that moves one cell by a site: "metal eco edit: the edit changed cells or their places"
* the GDS comparison of 1.3's GDS against 1.4's: 3,803 differences (1.4's new cells and fill)
* the GDS comparison against a copy with one li1-to-met1 via moved off its pin: "layer 67/20 differs"

The route session's two stops (a cell added, an antenna left) were not seen failing. The final stage's electrical
stop failed on the development copy, as above.

Weak points
-----------

* The change file names nets and cells of 1.4's present netlist (``net3207``, ``_075328_``). A rebuilt 1.4 with
  other names stops the plan on an unknown name, and the file must be derived again.
* The plan picks each spare by distance alone, one cell after another, and does not weigh the spare's drive against
  its loads. The final stage's electrical stop is the only guard.
* A tie-off goes to the nearest group's tie whatever the route, so ``spare_g66_tie_low`` grew by 133 um.
* Reachability counts met1 of other nets and the rails only. A pin that the router still cannot enter shows up as a
  route failure, not in the plan.
* Mutants 90 to 92 were judged to need no gate by reading the netlist, not by proof.
