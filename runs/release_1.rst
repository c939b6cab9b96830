Release run from a clean checkout
=================================

release-1 is ``make signoff`` in a fresh clone of commit 9293537 (RTL 7450a2b, the flow of 5ea2b51), with an empty
build folder and 8 threads, on 15 cores. Every stage was built from the committed files: synthesis, floorplan, scan,
placement, clock trees, repair, routing with the clock ECO, GDS and the hand-off views, then the whole sign-off run in
both modes at every corner and the project's own checks. It ended with exit 0 after 56 min 41 s. Synthesis to GDS and the
hand-off views took about 6 min, the sign-off command 49 min and the project's checks 1 min::

  SIGNOFF OPEN crx_top (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults
  PASS  record       16 of 16 items passed
  fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
  scan shift: PASS
  XCHECK PASS (RTL and routed netlist)
  clock report: PASS
  capture window: PASS
  shift skew: PASS

The run reproduces full8 exactly. Every recorded figure equals the one in runs/signoff.csv (hold +0.058778 ns, power
120.99 mW, cell area 736,319 um2, wire length 2.8891 m, 60,577 timed endpoints, 2,367 cycles a symbol), and the
same five mutants survive. The GDS differs from full8's only in the date fields of its library and structure
records (690 records, compared record by record). Only the bench's simulation time moved (26.9 s against 25.7 s).

The lock check is not applicable in a clone, which holds no originals of the locked limits to compare with. It
passed in the working checkout (full8).
