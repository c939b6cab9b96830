Release 1.1
===========

Release 1.1 is commit c154a42: release 1.0's RTL and bench with the patches of ``eco/`` (the detectors' arming-cycle
gain, its assertion and the ``disable`` run's abort delay), the ECO of ``runs/eco_1_1.rst`` on the rebuilt 1.0
layout, and ``signoff/crx_top_1_1.toml`` with the locked limits, a ``[frozen]`` table and the ECO's goals. The
release run, release-1.1 in the run table, is ``make signoff SIGNOFF_FLAGS=--record GDS_DIGEST=<1.0's digest>`` in a
fresh clone of that commit with an empty build folder, 8 threads on 15 cores, followed by ``signoff run
signoff/crx_top_1_1.toml --release -j 8`` on the same build (its own ``--out`` folder). The 1.0 configuration was
signed off again on the same build. Later commits add documents and records, and mend the recipe of the comparison
tables (205f924), which changes no layout and no sign-off input.

make signoff
------------

Exit 0 after 41 min 27 s: the 1.0 layout to GDS 4 min 3 s, its hand-off and checks 1 min, the 1.1 sources and
synthesis 20 s, the ECO to GDS 1 min 14 s, 1.1's hand-off and model check 1 min 15 s, the sign-off command 32 min
(its first minutes beside the end of an earlier run), and the project's checks, the baseline and the comparisons
1 min 30 s::

  synthesis: 67480 cells, ACS_COUNT 8
  b20dbd74b34e4c9dff1afb55e6bb74e21eb16b3dd6de6b4e0aa9f3aed89876cf  build/handoff/crx_top.gds (689 structures,
      16933848 records, 169487292 bytes, dates zeroed)                      [checked against GDS_DIGEST]
  model check: PASS                                                          [1.0]
  synthesis of 1.1: 67177 cells
  eco place: 47 cells placed, 64 fill cells gave way
  eco hold: 77389 nets held as special wires, 94 left to the router
  eco splice: wires of 94 touched nets taken from the routed scratch design
  crx_top.func.sdc: equal to 1.0's
  crx_top.shift.sdc: equal to 1.0's
  crx_top.scan_chains.txt: equal to 1.0's
  crx_top.lef: 181 and 181 pins; differences: none
  model check: PASS                                                          [1.1]
  PASS  frozen       14 of 14 items passed
  PASS  electrical   19 of 19 items passed
  PASS  mutants      2 of 2 items passed (26 of 30 over all modules, 16 of 20 in control logic)
  PASS  goals        7 of 7 items passed (cells_moved 0, cells_removed 0, nets_rerouted 94 of 94)
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS crx_top_1_1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
  scan shift: PASS
  XCHECK PASS (1.1 RTL and routed netlist)
  clock report: PASS
  capture window: PASS
  shift skew: PASS
  sram paths: PASS
  decoder paths: PASS

Lock is not applicable in a clone, which has no locked copy beside it. In the working checkout the lock check passes
with the same limits file. The 1.1 GDS digest with the dates zeroed is
``71c6ffe2030a0b8ef961958ba420238b50395a8ed977b69c4147ce4b6cffd05b`` (689 structures, 16,944,069 records), the same
as that of the ECO built beside it at 4 threads. The 1.0 tables that the run writes into ``runs/`` came out equal to
the committed ones, and the two 1.0 pictures with other bytes and the same pixels. The 1.1 tables, the ECO picture and
``runs/signoff.csv`` (15 rows for ``crx_top_1_1``) were committed from this run. The baseline's timing summary got
its header line afterwards, as the recipe now writes it, and ``signoff_compare.txt`` was written on the same build
once the 1.0 configuration had run (``make eco-signoff-compare``). The run's ``compare_1_0.txt`` and
``compare_baseline.txt`` printed "(equal)" under tables that had moved as well, since ``diff``'s exit status took the
recipe's fallback; the recipe was mended and both were written again from the run's tables.

Release bars
------------

``signoff run signoff/crx_top_1_1.toml --release -j 8`` on that build: exit 0 after 32 min 47 s::

  SIGNOFF PASS crx_top_1_1: 30 passed; not applicable: lock, rebuilt, levels, faults
  PASS  frozen       14 of 14 items passed
  PASS  electrical   19 of 19 items passed
  PASS  slack        42 of 42 items passed
  PASS  clocks       16 of 16 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          12 of 12 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        7 of 7 items passed
  PASS  record       17 of 17 items passed

Its report marks the run as a release run, with no check left out and nothing open, and the record check now holds
1.1's figures to the rows that the make signoff run wrote. Setup is 0 ns at every corner and mode, as in 1.0 (the
scan lockup latch ``scan_lockup_0_1``, which borrows). Hold is +0.058144 ns at ff in func and shift (the same scan
link in ``u_ddc`` as 1.0, 0.63 ps less), +0.15229 ns at tt and +0.40715 ns at ss in func. The rest of its items are
in ``runs/release_1_1/signoff_compare.txt``.

Release 1.0 under its own configuration
---------------------------------------

``signoff run signoff/crx_top.toml -j 7`` on the same build, beside the release bars: exit 0 after 36 min 8 s::

  SIGNOFF PASS crx_top: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  PASS  slack        42 of 42 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        4 of 4 items passed
  PASS  record       17 of 17 items passed

The 1.0 configuration now takes its shared settings from ``signoff/crx_top.common.toml``, as 1.1's does, and its
record check holds every figure to full10's. So release 1.0 still signs off from this tree, with its own RTL and
bench.

Against 1.0
-----------

``runs/release_1_1/signoff_compare.txt`` sets the two sign-off reports side by side, figure by figure and timing
item by item, and ``runs/release_1_1/compare_1_0.txt`` every line of the project's tables that moved:

============================================ ================= =================
Figure                                       1.0               1.1
============================================ ================= =================
worst flop-to-flop setup, ss                 +0.634 ns         +0.633 ns
hold, ff (func and shift)                    +0.058778 ns      +0.058144 ns
scan_en bound in shift mode, ss              +2.647 ns         +2.631 ns
clk_core insertion max / skew, ss            3.365 / 0.279 ns  3.375 / 0.285 ns
clk_core insertion max / skew, ff            1.298 / 0.129 ns  1.292 / 0.121 ns
rx_clk insertion max / skew, ss              1.152 / 0.079 ns  1.152 / 0.081 ns
capture window, worst lane, ss / ff          -0.950 / -0.380   -0.948 / -0.378
shift timing, links 10 ns apart              +6.273 / +10.089  +6.271 / +10.084
SRAM read / write setup, ss                  +4.424 / +5.684   +4.417 / +5.693
SRAM write hold, ff                          +0.219 ns         +0.217 ns
decoder to frame output, setup ss / hold ff  +2.411 / +0.322   +2.400 / +0.322
timing model against the block               within 0.006 ns   within 0.006 ns
cell area (um2)                              736,319           736,606
placed cells, tap and fill aside             74,772            74,819
signal wire (m)                              2.8891            2.8932
power at the workload (mW)                   120.99            120.99
static IR drop, VDD / VSS                    0.349 / 0.343%    0.349 / 0.343%
============================================ ================= =================

No figure moved by more than 16 ps. The 1.0 layout read from its DEF and extracted by the ECO's final stage
(``make eco-baseline``, tables in ``runs/release_1_1/baseline/``) already has clk_core's insertion at 3.369 ns and
skew 0.280 ns at ss, so of the 10 ps that the insertion rose, 4 ps come from reading the layout from DEF and 6 ps
from the ECO's wires, which add coupling to clock and data nets that they pass
(``runs/release_1_1/compare_baseline.txt``). The clock nets' own wires did not change (the frozen layers), so no
clock branch was rerouted. The scan enable's tree crosses the detectors' area, which is why its bound moved most.
clk_core keeps 125 ps to its 3.5 ns cap at ss.

Layout change
-------------

``runs/release_1_1/gds_compare.txt`` compares the two GDS files by placement and shape, and
``runs/release_1_1/def_compare.txt`` the two DEFs. No cell definition changed. The top cell gained 47 logic
placements (the ECO's cells) and fill placements beside them, and lost fill placements under them, all within 6.44 um
of a new cell along its row. Diffusion, poly, licon and npc differ at exactly the 47 new cells, and wells, implants
and the cells' own li1 and met1 also at the fill beside them. Routing differs on met1 to met4 and the vias between
them, all within (1328, 794) to (2021, 1433) um. met5 and via4 are unchanged, as is all supply wiring. The ECO nets
hold 9,095 um of wire against 4,971 um before, 4,124 um added (0.14% of the block's signal wire).

This change could not have been made in metal alone on 1.0, since 1.0 has no spare cells (see the ECO record).

Equivalence
-----------

``make eco-equivalence``: the ECO's layout is equivalent to the resynthesized 1.1 RTL (65 s), and the 1.0 layout
against the same netlist fails, as it must, at exactly 56 registers, ``held_i[0..6]`` and ``held_q[0..6]`` of
``u_stf0`` to ``u_stf3``. Bit 7 is the sign, which the shift doesn't change. In the release run the rtl check
proved 11,402 of 11,917 registers' next states against the 1.1 RTL and ran 64 random runs of 20,000 cycles with no
difference for the rest (1.0: 11,406).

Earlier attempts
----------------

Two clean clones of earlier commits stopped before the sign-off run: ``runs/release_1_1/`` did not exist in a fresh
checkout, and ``make signoff`` did not build the 1.1 sources and synthesis. The next, at 9f0e350, ended SIGNOFF FAIL
on the electrical check alone: each ``arm_seen`` register drove the ECO's gates across the detectors' area, up to
222 fF on a 102.5 fF limit and slews up to 3.2 ns on a 1 ns limit at ss. Its other 28 checks passed, mutants and
DRC included. A buffer beside each register mended it (commit 7bfef15), and the ECO's final stage now stops on any
such pin.
