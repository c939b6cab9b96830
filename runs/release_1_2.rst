Release 1.2
===========

Release 1.2 is commit ba0cf44: release 1.1's RTL and bench, synthesized with inferred clock gates, laid out again
around them with 1.0's outline, pins, SRAM places and grid, and recovered by a scripted ECO on the routed database,
with ``signoff/crx_top_1_2.toml`` (the locked limits, the shared settings and a goal on ``power_mw``). The release run,
release-1.2 in the run table, is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of that commit with an
empty build folder, 8 threads on 15 cores, followed by ``signoff run signoff/crx_top_1_2.toml --release -j 6`` on the
same build (its own ``--out`` folder), which started while the first was in its sign-off run. ``.ci/run`` ran beside
them on a fresh clone of f166a4f (``runs/ci.rst``). Later commits add documents and records and mend the CI gate
check's prerequisite, which changes no layout and no sign-off input.

make signoff
------------

Exit 0 after 65 min 7 s, with ``.ci/run`` and then the ``--release`` run beside it on the same machine: the 1.0
layout and hand-off with its digest, 1.1's sources, synthesis, ECO and hand-off with its digest, 1.2's synthesis,
layout, recovery, GDS and hand-off, the sign-off command (40 min 9 s), and the project's checks with the power
tables and comparisons::

  synthesis: 67480 cells, ACS_COUNT 8
  b20dbd74b34e4c9dff1afb55e6bb74e21eb16b3dd6de6b4e0aa9f3aed89876cf  build/handoff/crx_top.gds      [--expect: equal]
  synthesis of 1.1: 67177 cells
  71c6ffe2030a0b8ef961958ba420238b50395a8ed977b69c4147ce4b6cffd05b  build/eco/handoff/crx_top.gds  [--expect: equal]
  synthesis of 1.2: 63012 cells; 558 clock gates for 4141 bits, of which 0 keep a multiplexer; no gate for 162
      bits in small sets and 158 with a late or untimed enable
  584 gates, 558 moved to scan_en, 0 tie cells removed
  gate banks: 584 gates, 59 copies
  8 chains of 1483 to 1497 flops, 10 lockup latches, 823 scan_en buffers for 12501 pins
  recover: 1263 of 1263 candidates smaller; worst setup 1.056 -> 1.056 ns, hold 0.066 -> 0.066 ns
  clock groups: 235 clock cells smaller
  clock groups: target 3.316 ns, 295 cells changed
  recover: 3394 nets routed again
  24bc13ff017280f59ee88ddc83496ab79116f92ce067940921af1b5bd28aa196  build/1_2/handoff/crx_top.gds
  model check: PASS                                                          [1.0, 1.1 and 1.2]
  PASS  equiv        6 of 6 items passed (the layout against the gated synthesis)
  PASS  rtl          7 of 7 items passed (513 of 36335 compare points rest on 20000 random cycles)
  PASS  clocks       16 of 16 items passed
  PASS  slack        42 of 42 items passed
  PASS  power        5 of 5 items passed (power_mw 109.06)
  PASS  mutants      2 of 2 items passed (26 of 30 over all modules, 16 of 20 in control logic)
  OPEN  goals        4 of 5 items passed (power_mw 109.06, at most 105: pending)
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN crx_top_1_2 (not signed off): 27 passed; open: goals; not applicable: lock, frozen, rebuilt,
      levels, faults, record
  scan shift: PASS                                              [from reset, every channel disabled]
  XCHECK PASS                                                   [RTL and routed netlist]
  clock report: PASS, capture window: PASS, shift skew: PASS, sram paths: PASS, decoder paths: PASS
  clock gates: 643, test enable on scan_en: 643, behind another gate: 0
  power 109.057 mW; tables in runs/release_1_2/power

The lock check is not applicable in a clone and passes in the working checkout.

The power goal is the one item open, and ``signoff/pending`` lists it with its figure (``runs/power_1_2.rst``).

--release
---------

``signoff run signoff/crx_top_1_2.toml --release -j 6`` on the same build, from 9 min into the first run's sign-off
and beside CI for its first minutes, exit 1 after 50 min 4 s::

  PASS  mutants      2 of 2 items passed
  FAIL  goals        4 of 5 items passed (power_mw 109.06, at most 105)
  PASS  record       17 of 17 items passed
  SIGNOFF FAIL crx_top_1_2 (not signed off): 28 passed; failed: goals; not applicable: lock, frozen, rebuilt,
      levels, faults

The release bars allow no open item, so the pending power goal fails them. Every other check passed under the bars,
the recorded figures among them.

Drop-in contract
----------------

``build/1_2/handoff/drop_in.txt`` of the release run::

  crx_top.func.sdc against 1.1's: 582 and 582 lines; reference pins u_csr.cca_threshold[101]$_DFFE_PP_/CLK,
      u_eq.slot_pilot_state[10]$_DFFE_PP_/CLK and u_csr.access_data[0]$_DFFE_PP_/CLK, u_stf1.line[20]$_DFF_P_/CLK;
      equal with the reference pins set aside
  crx_top.shift.sdc against 1.1's: 547 and 547 lines; reference pins u_vit.metric[225]$_DFFE_PP_/CLK and
      u_stf1.arm_seen$_DFF_P_/CLK; equal with the reference pins set aside
  crx_top.lef against 1.1's: 181 and 181 pins; differences in shapes, layers, direction or use: none; antenna
      figures differ on 62 pins
  crx_top.lef against the 1.2 GDS: lef-gds: 181 pins, 475 pin shapes, 0 faults
  constraints/crx_top.func.sdc: equal to release 1.1's
  constraints/crx_top.shift.sdc: equal to release 1.1's

The antenna figures of an input pin describe the metal and gate area that the block's own routing hangs on it, so a
new layout changes them; the SoC's antenna check must use 1.2's abstract. The timing models at three corners were
written again, one session a corner, and pass the model check against the 1.2 block
(``runs/release_1_2/model_check.txt``). The GDS digest of 1.2 with the dates zeroed is
24bc13ff017280f59ee88ddc83496ab79116f92ce067940921af1b5bd28aa196. The checks of the drop-in contract were each seen
failing on a bad input: the abstract against the GDS with one supply pin moved 10 um and the met3 obstruction cut in
half (four faults), and the written SDC with one output delay changed (``different``, exit 1).

Project checks beside 1.1
-------------------------

Every table of the project's checks is in ``runs/release_1_2/``, and ``compare_1_1.txt`` lists each line that
differs from 1.1's. What moved, and why:

==================================== ===================== ===================== =========================================
Figure                               1.1                   1.2                   Cause
==================================== ===================== ===================== =========================================
clk_core insertion ss (min/mean/max) 3.090 / 3.283 / 3.375 3.102 / 3.300 / 3.471 gated registers on group drivers beside
                                                                                 the taps; latest groups carry no delay
clk_core skew ss / ff                0.285 / 0.121         0.369 / 0.161         the group means spread over 0.09 ns more
                                                                                 than 1.0's tap branches
clk_ctl mean against clk_core, ss    -0.052                -0.053                unchanged, its root delay is 1.0's
rx_clk insertion ss (min/max)        1.071 / 1.152         1.065 / 1.151         new neighbours only; the tree is 1.0's
capture window ss, worst lane        -0.948                -0.941                rx tree and capture paths as in 1.1
shift skew, link setup / hold        6.271 / 10.084        6.214 / 10.048        new chain order after the new placement
SRAM read setup ss                   4.417                 4.194                 the worst read is now symbuf bank 1's,
                                                                                 after the new placement
SRAM write hold ff                   0.217                 0.258                 new placement of the write registers
decoder to frame output, setup       2.400                 2.609                 new placement of both units
scan shift                           pass                  pass, from reset      every channel disabled at the start
four-state reset                     pass                  pass                  the gated netlist
timing model check                   within 0.006 ns       within 0.006 ns       the axis_in worst endpoint is now a
                                                                                 gate's enable pin
==================================== ===================== ===================== =========================================

The sign-off figures of both releases stand side by side in ``signoff_compare.txt``: power 120.99 to 109.06 mW
(registers 24.84 to 14.46, clock network 14.79 to 13.29, logic 9.67 to 9.62), cells placed 74,819 to 70,293 and
cell area 736,606 to 723,479 um2, signal wire 2.89 to 2.75 m, worst hold at ff 0.058 to 0.057 ns, IR drop 0.35 to
0.34%. The worst flop-to-flop setup at ss went from 0.633 to 1.262 ns (``worst_paths.txt``): the gated synthesis has
no hold multiplexer in front of 4,141 registers.

Checks seen failing on a bad input
----------------------------------

The gate check (``scripts/clock_gate_check.py``) on the stitched 1.2 netlist with one gate's SCE moved back to the
synthesis's tie net::

  \clockgate$_17: SCE on _053328_ from _053328_, not on scan_en
  clock gates: 584, test enable on scan_en: 583, behind another gate: 0      (exit 1)

The scan shift simulation from reset on the routed 1.2 netlist with the same gate's SCE tied low (``make scan-shift``
with ``SCAN_NETLIST`` on the changed copy, case ``aligned``)::

  aligned            0.000      0.000     0.000          7  FAIL
  FAIL: aligned: chain 6: 549 elements hold the wrong bit after 1633 cycles, the first at position 943
        (u_frame_out.u_fifo.entry_data\[488\]$_DFFE_PP_)

The frame output's banks have their enable low after reset, so without the test enable the chain stops at the gate's
first register. The same run on the released netlist passes in every required case.

Not checked
-----------

The tt timing model is not timed in context. The power analysis's enable fractions were counted on the analysis
synthesis, not on the released netlist. Attempts 1 and 3 of ``runs/power_1_2.rst`` were not carried to a release.
