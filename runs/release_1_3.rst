Release 1.3
===========

Release 1.3 is commit @RC@: release 1.1's function with each SRAM port clocked through a clock gate on its select,
the RTL in ``rtl/`` with 1.1's gain fix folded in, laid out again with 1.0's outline, pins, SRAM places and grid,
1.2's gated tree and recovery, and ``signoff/crx_top_1_3.toml`` (the locked limits, the shared settings and a goal of
at most 100 mW on ``power_mw``). Two runs signed it off. signoff-1.3 is ``make signoff-1.3`` in the development
build on commit 91382b8, whose layout inputs are those of the release commit. The release run, release-1.3 in the
run table, is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of @RC@ with an empty build folder, 8 threads
on 15 cores, followed by ``signoff run signoff/crx_top_1_3.toml --release -j 6`` on the same build (its own
``--out`` folder), which started 10 minutes into the first run's sign-off. Later commits add documents and records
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

@MAKE_SIGNOFF@

--release
---------

@RELEASE_BARS@

Drop-in contract
----------------

``build/1_3/handoff/drop_in.txt`` of the release run::

@DROP_IN@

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
