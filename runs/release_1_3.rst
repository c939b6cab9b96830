Release 1.3
===========

Release 1.3 is commit 91382b8: release 1.1's function with each SRAM port clocked through a clock gate on its select,
the RTL in ``rtl/`` with 1.1's gain fix folded in, laid out again with 1.0's outline, pins, SRAM places and grid,
1.2's gated tree and recovery, and ``signoff/crx_top_1_3.toml`` (the locked limits, the shared settings and a goal of
at most 100 mW on ``power_mw``). Two runs signed it off. signoff-1.3 is ``make signoff-1.3`` in the development
build, with the layout inputs of the release commit. The release run, release-1.3 in the
run table, is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of 91382b8 with an empty build folder, 8 threads
on 15 cores, followed by ``signoff run signoff/crx_top_1_3.toml --release -j 6`` on the same build (its own
``--out`` folder), which started 7 minutes into the first run, as its sign-off began. Later commits add documents and records
only.

Before layout
-------------

The bench, coverage and mutant checks ran on the 1.3 RTL before any layout (``signoff run signoff/crx_top_1_3.toml
--only lock,design,bench,coverage,mutants``, run bench-1.3)::

  PASS  bench        17 of 17 items passed
  PASS  coverage     3 of 3 items passed           (98.648% of lines, 97.622% of branches)
  PASS  mutants      2 of 2 items passed           (26 of 30 over all modules, 16 of 20 in control logic)

``release_1_3/mutants_1_1.txt`` (``make mutants-1.3``, with 1.1's table from its release run) sets the draw beside
1.1's: the same counts and the same eight survivors. Two of 1.1's mutants are drawn no more, both caught before
(a test-enable pin of a unit gate and a state decode in the decoder), and two new ones took their places, both
caught (a test-enable pin of an SRAM gate and a demapper flag). No new survivor needed an assertion. ``make
mutants-1.3-bad`` shows the comparison failing on a copy of 1.1's table with one survivor marked caught.

The unit benches (``units_1_3.rst``), the SRAM assertions' faults (``faults/README.rst``) and the RTL check against
1.1 (``rtl_equivalence_1_3.rst``) passed on the same RTL.

make signoff
------------

Exit 0 after 44 min 30 s, with the ``--release`` run beside it from 7 min in: the SRAM views, 1.3's sources,
synthesis, layout, recovery, GDS, picture and hand-off, the sign-off command, and the project's checks with the power
tables and comparisons::

  synthesis of 1.3: 63287 cells; 507 clock gates for 3755 bits, of which 0 keep a multiplexer; no gate for 162
      bits in small sets and 158 with a late or untimed enable
  543 gates, 507 moved to scan_en, 0 tie cells removed
  8 chains of 1489 to 1490 flops, 6 lockup latches, 775 scan_en buffers for 12460 pins
  gate banks: 543 gates, 56 copies
  recover: 1211 of 1211 candidates smaller; worst setup 1.057 -> 1.048 ns, hold 0.044 -> 0.044 ns
  clock groups: target 3.303 ns, 223 cells changed
  e37f2713ee04b26f7cf6459f70881e48fd5f79d10de0c2866b3914920fd04118  build/1_3/handoff/crx_top.gds
  model check: PASS
  PASS  equiv        6 of 6 items passed (the layout against the gated synthesis)
  PASS  rtl          7 of 7 items passed (512 of 11927 registers rest on 64 random runs of 20000 cycles)
  PASS  clocks       16 of 16 items passed
  PASS  slack        42 of 42 items passed
  PASS  power        5 of 5 items passed (power_mw 95.88)
  PASS  mutants      2 of 2 items passed (26 of 30 over all modules, 16 of 20 in control logic)
  PASS  goals        5 of 5 items passed (power_mw 95.88, at most 100)
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS crx_top_1_3: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  scan shift: PASS                                              [from reset, every channel disabled]
  XCHECK PASS                                                   [RTL and routed netlist]
  clock report: PASS, capture window: PASS, shift skew: PASS, sram paths: PASS, decoder paths: PASS
  clock gates: 599, test enable on scan_en: 599, behind another gate: 0, SRAM gates: 10
  power 95.877 mW; tables in runs/release_1_3/power

The lock check is not applicable in a clone and passes in the working checkout. The GDS digest equals that of
signoff-1.3 in the development build, and every table of ``release_1_3/`` came out byte for byte as that run's.
signoff-1.3 itself ended SIGNOFF FAIL on ``record`` alone, 29 passed, since no row of ``crx_top_1_3`` stood in
``runs/signoff.csv`` before the release run wrote one.

--release
---------

``signoff run signoff/crx_top_1_3.toml --release -j 6`` on the same build, from 7 min into the first run's sign-off,
exit 0 after 47 min 32 s::

  PASS  mutants      2 of 2 items passed
  PASS  goals        5 of 5 items passed
  PASS  record       17 of 17 items passed
  SIGNOFF PASS crx_top_1_3: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Nothing is open under the release bars, and the recorded figures are met.

Drop-in contract
----------------

``build/1_3/handoff/drop_in.txt`` of the release run::

  crx_top.func.sdc against 1.1's: 582 and 582 lines; reference pins u_csr.cca_threshold[101]$_DFFE_PP_/CLK,
      u_eq.slot_pilot_state[10]$_DFFE_PP_/CLK and u_csr.bin_period[0]$_DFFE_PP_/CLK, u_stf3.line[103]$_DFF_P_/CLK;
      equal with the reference pins set aside
  crx_top.shift.sdc against 1.1's: 547 and 547 lines; reference pins u_vit.metric[225]$_DFFE_PP_/CLK and
      u_demap.queue[1][13]$_DFFE_PP_/CLK; equal with the reference pins set aside
  crx_top.lef against 1.1's: 181 and 181 pins; differences in shapes, layers, direction or use: none; antenna
      figures differ on 83 pins
  crx_top.lef against the 1.3 GDS: lef-gds: 181 pins, 475 pin shapes, 0 faults
  constraints/crx_top.func.sdc: equal to release 1.1's
  constraints/crx_top.shift.sdc: equal to release 1.1's

The abstract equals 1.1's in every pin's shapes, layers, direction and use. Its antenna figures differ on 83 pins,
as any new layout's do. The written SDCs name other reference registers, since the new tree puts others nearest
each clock's mean.

What moved against 1.2
----------------------

``release_1_3/compare_1_2.txt`` and ``compare_1_1.txt`` give every line of the project's tables that differs from
1.2's and 1.1's. 1.3 is a new layout on a new synthesis, so most figures moved:

- Clock report. clk_core's latest sink is 3.393 ns at ss against 3.471 in 1.2, and the skew 0.313 ns against 0.369:
  the SRAM gates' buffers left the taps, the unit gates with more than 150 registers were copied, and the route and
  recovery stages keep the register branches under the latest unpadded one (``clock_1_3.rst``). The register mean
  moved from 3.300 to 3.295 ns. Four fewer sinks are counted (11,933 against 11,937), since the chains have four
  lockup latches fewer. The SRAM pins now arrive 0.053 to 0.157 ns before the register mean at ss, since each
  has its own buffer and padding in front of the gate. clk_ctl's mean moved from -0.053 to -0.019 ns against
  clk_core's, with its root delay chosen again for the new mean.
- Capture window. The rx capture flops and their tree are those of 1.2's scripts; the lanes moved by at most 9 ps at
  ss (rise edges -0.894 against -0.887 ns) and 3 ps at ff, and the spread by 1 ps.
- Shift skew. The chains are stitched anew on the new placement with 6 lockup latches against 10. The worst link
  setup with the pins 10 ns apart fell from 6.214 to 5.519 ns and the link hold rose from 10.048 to 10.097 ns. The
  worst hold at ff is a scan data pin in the filter bank at 0.052 ns against 0.069.
- Worst paths. The worst flop-to-flop setup path at ss is in the filter bank's multipliers at 1.276 ns (1.2: 1.262
  in the equalizer). The worst hold path at ff is a scan link in the filter bank at 0.044 ns (1.2: 0.057).
- SRAM paths. Every read, write and hold figure moved with the placement; the smallest write hold at ff is 0.245 ns
  at u_pfb's bank 1 (1.2: 0.258). The table gains the gates' enable paths: 5.471 ns setup at ss at u_symbuf's bank 0
  and 0.401 ns hold at ff at u_pfb's bank 1.
- Decoder paths and the timing model check moved with the placement; the model agrees with the block within 6 ps at
  every port group. In the reset group the worst clocked path is now rst_rx_n to the rx reset synchronizer.
- IR drop fell from 0.34% to 0.28% (VDD) and 0.32% to 0.27% (VSS), with the SRAMs' clock power gone on most cycles.

Not checked
-----------

The earlier releases' sign-off runs were not repeated (``release_rebuilds.rst``). The power figures rest on the SRAMs'
typical views and the specification's 6 mW a macro, as in every release.
