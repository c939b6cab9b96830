Release 1.0
===========

Release 1.0 is commit 47fa0a5: the frozen RTL of 7450a2b, the flow of 5ea2b51, the locked limits with the outline
goals, an empty ``signoff/pending``, and the hand-off package with its checks. The release run, release-1.0 in the
run table, is ``make signoff`` in a fresh clone of that commit with an empty build folder, 8 threads on 15 cores,
followed by ``signoff run signoff/crx_top.toml --release -j 8`` on the same build (its own ``--out`` folder). Later
commits change documents and records only.

make signoff
------------

Exit 0 after 52 min 43 s: synthesis to GDS 5 min 14 s, the hand-off package and its checks 53 s, the sign-off command
44 min 56 s, and the project's checks and timing excerpts 1 min 39 s::

  synthesis: 67480 cells, ACS_COUNT 8
  views: PASS
  b20dbd74b34e4c9dff1afb55e6bb74e21eb16b3dd6de6b4e0aa9f3aed89876cf  build/handoff/crx_top.gds (689 structures,
      16933848 records, 169487292 bytes, dates zeroed)
  capture window: PASS
  model check: PASS
  SIGNOFF PASS crx_top: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  PASS  record       17 of 17 items passed
  PASS  mutants      2 of 2 items passed (26 of 30 over all modules, 16 of 20 in control logic)
  scan shift: PASS
  XCHECK PASS (RTL and routed netlist)
  clock report: PASS
  capture window: PASS
  shift skew: PASS
  sram paths: PASS
  decoder paths: PASS

Every table that the run writes into ``runs/`` came out equal to the committed one (``clock_report.txt``,
``capture_window.txt``, ``shift_skew.txt``, ``model_check.txt``, ``worst_paths.txt``, ``sram_paths.txt``,
``decoder_paths.txt``, ``unit_sizes.txt``). The two pictures came out with other bytes and the same pixels
(ImageMagick's ``compare -metric AE`` gives 0 for both), so the committed ones were kept.

The GDS digest with the dates zeroed (``scripts/gds_digest.py``, written by ``make handoff``) equals release-3's,
``b20dbd74b34e4c9dff1afb55e6bb74e21eb16b3dd6de6b4e0aa9f3aed89876cf``, so the released GDS is the layout of release-3
record for record. The next release compares with it by ``make handoff GDS_DIGEST=...``.

Release bars
------------

``signoff run --release`` on that build: exit 0 after 47 min 59 s::

  SIGNOFF PASS crx_top: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  PASS  slack        42 of 42 items passed
  PASS  clocks       16 of 16 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          12 of 12 items passed
  PASS  goals        4 of 4 items passed
  PASS  record       17 of 17 items passed

Its report marks the run as a release run, with no check left out and nothing open. Items of the checks the
release record names:

* slack: setup 0 ns at every corner and mode (the scan lockup latch ``scan_lockup_0_1``, which borrows); hold
  +0.058778 ns at ff in func and shift (a scan link in ``u_ddc``), +0.15229 ns at tt and +0.40763 ns at ss in func
  (``s_axil_wstrb[1]``)
* clocks: a tree on all 11,935 clock pins in each mode; port-register skew at most 0.084 ns for clk_core (limit 0.5),
  0.067 ns for rx_clk (limit 1.04), 0.066 ns for clk_ctl (limit 0.8) and 0.176 ns for scan_clk (limit 1.2), all at
  ss; clock slew at the registers 133.92 ps at tt (limit 150)
* drc: no shape of the database missing from the GDS, no cell differing, 236 KLayout rules run with no marker
* lvs: 537,235 instances, 77,623 nets and 181 ports compared, no open, short, port or device fault, the SRAMs equal
  to their own GDS files
* goals: 2,367 cycles a symbol (at most 9,000), die area 6,217,838 um2 (at most 6,220,000), die aspect 1.4941 (1.48
  to 1.52)

Figures
-------

Every figure of the README's table comes from this run or from the project's checks in it, and each equals full10's
and release-3's: hold +0.059 ns, setup 0 at the latch with 0.634 ns on the worst flop-to-flop path, 2,367 cycles a
symbol, 121 mW, cell area 736,319 um2, wire length 2.8891 m, 67,480 cells, clk_core insertion 3.37 ns and skew
0.28 ns at ss, capture window -0.95 ns (ss) and -0.38 ns (ff) with lanes within 0.007 ns, IR drop 0.35% and 0.34%,
the SRAM read and write slacks of ``runs/timing_excerpt.rst``, and the timing models within 0.006 ns of the block.
The sign-off command took 44 min 56 s in the first run and 47 min 59 s in the second on the same build.

Not run here: the lock check, which has nothing to compare in a clone (it passes in the working checkout), and
``make ci``, which ran separately (``runs/ci.rst``).
