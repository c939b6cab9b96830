Third release run from a clean checkout
=======================================

release-3 is ``make signoff`` in a fresh clone of commit 573ee5f (RTL 7450a2b, the flow of 5ea2b51; since full9 only
records changed), with an empty build folder and 8 threads, on 15 cores of a newly started machine whose cache held
no earlier build. It ended with exit 0 after 57 min 24 s: synthesis to GDS and the hand-off views 5 min 14 s, the
sign-off command about 51 min and the project's checks about 1 min::

  SIGNOFF PASS crx_top: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  PASS  record       16 of 16 items passed
  86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
  80 % (at least 70), 16 of 20 caught (1 others proved equivalent)
  views: PASS
  scan shift: PASS
  XCHECK PASS (RTL and routed netlist)
  clock report: PASS
  capture window: PASS
  shift skew: PASS

Every recorded figure equals full9's (hold +0.058778 ns, setup 0 at the lockup latch, power 120.99 mW, cell area
736,319 um2, wire length 2.8891 m, 2,367 cycles a symbol, 67,480 cells at the first synthesis), and the same
survivors remain (8, 9, 10 and 21; control 94, 101, 106 and 109). Every line of ``clock_report.txt``,
``capture_window.txt`` and ``shift_skew.txt`` appears unchanged in the run's output. The two pictures that the flow
writes into ``runs/`` came out with other bytes but the same pixels (ImageMagick's ``compare -metric AE`` gives 0 for
both), so the committed ones were kept.

The GDS has 689 structures in 16,933,848 records (169,487,292 bytes); with the date fields of its library and
structure records set to zero its SHA-256 is
``b20dbd74b34e4c9dff1afb55e6bb74e21eb16b3dd6de6b4e0aa9f3aed89876cf``. No GDS of an earlier run was on this machine,
so unlike release-2 it was not compared record by record with one; the digest is kept for the next release run.

The lock check is not applicable in a clone, which holds no originals of the locked limits to compare with; in the
working checkout it passes with the locked limits unchanged.
