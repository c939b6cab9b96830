Release 1.4
===========

Release 1.4 is 1.3's routed layout with the REVISION register (0x0FC, reading 0x00000104) and 87 groups of spare
cells added by a base-layer ECO, with ``signoff/crx_top_1_4.toml`` (the locked limits, the shared settings, a frozen
table that starts from 1.3's DEF and a goal of at most 100 mW on ``power_mw``). Its RTL differs from 1.3's in
``crx_csr.sv`` and the two constant modules of REVISION.

The release run, release-1.4 in the run table, is ``make signoff`` in a fresh clone with an empty build folder, at 8
threads on 15 cores. Its first attempt, on f16b821, stopped when the sign-off command refused ``--release`` together
with ``--record`` ("CI and releases compare figures with the record; write it in a run of your own"). A second
attempt on the same clone, pulled forward to 11b4818, found the synthesis that the equivalence check reads missing
from ``make signoff``'s prerequisites; 11b4818 adds it and changes no stage. The run that counts is ``make signoff
SIGNOFF_FLAGS=--record`` at 11b4818 on that clone, whose layout stages were those of the first attempt: 1.3 rebuilt
from 91382b8, then 1.4's ECO stages, all from committed files. The sign-off command with the release bars then ran
on the same build with its own ``--out`` folder. A first ``--release`` run beside the record run was killed by the
kernel when the machine ran out of memory (two whole sign-off runs and the project's checks at once), and was started
again alone. The development run signoff-1.4 (c0a287e's stages in the development build, with ``-D start`` naming
the development build of 1.3) gave the same GDS digest.

Before layout
-------------

The bench, coverage and mutants on the 1.4 RTL (run bench-1.4, ``bench_1_4.rst``): twelve runs pass, 98.65% of lines
and 97.62% of branches, and 27 of 30 mutants over all modules and 16 of 20 in control logic caught, with no survivor
that 1.3 caught (``release_1_4/mutants_1_3.txt``). The RTL check against 1.3 proves 664 of 700 compare points equal
with REVISION's three outputs left out, and the full run finds the difference at ``s_axil_bresp[1]``
(``release_1_4/rtl_equivalence.txt``).

make signoff
------------

The first attempt built 1.3 from its commit and 1.4's stages in 10 min 37 s. The record run then took 43 min 36 s
for the synthesis, the sign-off command and the project's checks::

  release 1.3: build/1_3/build/flow/recover/crx_top.gds equal to the recorded digest     [e37f2713...]
  77 cells added (32 tie cells), 77 nets added, 34 pins moved, 125 nets touched
  spares: 87 tie nets; spares 1044 ... fill_removed 1422 fill_added 963 other_cells_moved 0
  eco hold: 73245 nets held as special wires, 212 left to the router
  144a032b9ae0dcd4da1ddcfc790182306ed939b4fdee26717fed2ae3de938bd4  build/1_4/handoff/crx_top.gds
  crx_top.lef against the 1.4 GDS: lef-gds: 181 pins, 475 pin shapes, 0 faults
  model check: PASS
  synthesis of 1.4: 63001 cells and 32 tie cells
  PASS  equiv        6 of 6 items passed (the layout against the 1.4 synthesis, REVISION bits as tie cells)
  PASS  frozen       14 of 14 items passed (cells_added 1121, cells_moved 0, cells_removed 0, nets_rerouted 212)
  PASS  slack        42 of 42 items passed
  PASS  rtl          7 of 7 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          12 of 12 items passed
  PASS  power        5 of 5 items passed (power_mw 95.878)
  PASS  mutants      2 of 2 items passed (27 of 30 over all modules, 16 of 20 in control logic)
  PASS  goals        7 of 7 items passed
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS crx_top_1_4: 29 passed; not applicable: lock, rebuilt, levels, faults, record
  scan shift: PASS                                              [from reset, every channel disabled]
  XCHECK PASS                                                   [RTL and routed netlist]
  clock report: PASS, capture window: PASS, shift skew: PASS, sram paths: PASS, decoder paths: PASS
  clock gates: 599, test enable on scan_en: 599, behind another gate: 0, SRAM gates: 10
  spare flops with their clock tied off: 87
  spare table: result PASS                                      [release_1_4/spare_table.txt]
  final, func mode: 0 faults; final, shift mode: 0 faults        [the flow's layout checks, spares exempt]
  power 95.878 mW; tables in runs/release_1_4/power

The lock check is not applicable in a clone and passes in the working checkout.

--release
---------

``signoff run signoff/crx_top_1_4.toml --release -j 8`` on the same build, alone on the machine but for the CI run
of 821fa0b, exit 0 after 42 min 9 s::

  PASS  mutants      2 of 2 items passed
  PASS  goals        7 of 7 items passed
  PASS  record       17 of 17 items passed
  SIGNOFF PASS crx_top_1_4: 30 passed; not applicable: lock, rebuilt, levels, faults

Nothing is open under the release bars, and the recorded figures are met.

Drop-in contract
----------------

``build/1_4/handoff/drop_in.txt`` of the release run::

  crx_top.func.sdc against 1.1's: 582 and 582 lines; reference pins u_csr.cca_threshold[101]$_DFFE_PP_/CLK,
      u_eq.slot_pilot_state[10]$_DFFE_PP_/CLK and u_csr.bin_period[0]$_DFFE_PP_/CLK, u_stf3.line[103]$_DFF_P_/CLK;
      equal with the reference pins set aside
  crx_top.shift.sdc against 1.1's: 547 and 547 lines; reference pins u_vit.metric[225]$_DFFE_PP_/CLK and
      u_demap.queue[1][13]$_DFFE_PP_/CLK; equal with the reference pins set aside
  crx_top.lef against 1.1's: 181 and 181 pins; differences in shapes, layers, direction or use: none; antenna
      figures differ on 83 pins
  crx_top.lef against the 1.4 GDS: lef-gds: 181 pins, 475 pin shapes, 0 faults
  constraints/crx_top.func.sdc: equal to release 1.1's
  constraints/crx_top.shift.sdc: equal to release 1.1's

The reference registers are 1.3's, since the clock tree is 1.3's.

What moved against 1.3
----------------------

``release_1_4/compare_1_3.txt`` gives every line of the project's tables that differs from 1.3's. No 1.3 cell moved
and the clock tree is 1.3's, so the figures moved by a few picoseconds at most:

- Clock report. Every clk_core line is 1.3's: 3.080 to 3.393 ns at ss (107 ps under the 3.5 ns cap), skew 0.313 ns,
  and every SRAM pin's offset. clk_ctl's tree gained the load of REVISION's state buffers on two of its flops, and
  its mean moved 3 to 4 ps later at ss (-0.015 ns against clk_core's, 1.3: -0.019) and 1 ps at ff.
- Capture window. Every lane and the spread are 1.3's; only the file names in the table moved.
- Shift skew. Link setup and hold moved by at most 3 ps. The check counts 12,004 scan data pins against 11,917,
  since the 87 spare flops have a scan data pin each, tied low.
- Worst paths, SRAM paths and decoder paths moved by at most 1 ps, the worst flop-to-flop setup at ss staying at
  1.276 ns and the worst hold at ff at 0.047 ns (sign-off's hold figure 0.045 ns).
- Timing models. The AXI4-Lite groups at ss moved by 11 ps (input setup 8.551 to 8.540 ns) and 40 ps (output setup
  9.323 to 9.283 ns, ``s_axil_wready`` behind the register reset's multiplexer, which now also drives REVISION's
  reset buffer), and the AXI4-Lite output hold by 5 ps. Every group still agrees with its model within 6 ps.
- Power is 95.878 mW against 95.877: the spares draw leakage alone, and the power table gives them a row of their own
  at 0.000 mW.

Not checked
-----------

The earlier releases' sign-off runs were not repeated; 1.3's layout was rebuilt and its GDS digest checked. The
power figures rest on the SRAMs' typical views and the specification's 6 mW a macro, as in every release.
