Second release run from a clean checkout
========================================

release-2 is ``make signoff`` in a fresh clone of commit ab115b8 (RTL 7450a2b, the flow of 5ea2b51; since release-1
only records, documents and pending reasons changed), with an empty build folder and 8 threads, on 15 cores. It
ended with exit 0 after 59 min 57 s: synthesis to GDS and the hand-off views about 6 min, the sign-off command about
53 min and the project's checks 1 min::

  SIGNOFF OPEN crx_top (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults
  PASS  record       16 of 16 items passed
  fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
  scan shift: PASS
  XCHECK PASS (RTL and routed netlist)
  clock report: PASS
  capture window: PASS
  shift skew: PASS

Every recorded figure equals full8's and release-1's (hold +0.058778 ns, power 120.99 mW, cell area 736,319 um2,
wire length 2.8891 m, 2,367 cycles a symbol), and the same five mutants survive. The GDS has as many records as
release-1's and differs from it only in the date fields of its library and structure records (690 records, compared
record by record). Every line of ``clock_report.txt``, ``capture_window.txt`` and ``shift_skew.txt`` appears unchanged
in the run's output. Only the bench's simulation time moved (28.8 s).

The lock check is not applicable in a clone, which holds no originals of the locked limits to compare with.
