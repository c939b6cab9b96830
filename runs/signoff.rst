Whole sign-off runs
===================

Two whole runs of the sign-off command on the routed block of the frozen RTL (7450a2b) with the back end as committed
in 9fea83a.

full1 started while the back end was still writing its final database, so its LVS read a cell list that no longer
matched the GDS and stopped with an error. Its other layout checks read the same files as full2 and agree with it. It
also failed structure (the eight scan lockup latches and the two ignored byte-offset bits of each AXI4-Lite address were
not listed) and crossings (the crossings between clk_core and clk_ctl, which are related clocks, and the FIFO and reset
crossings were not listed). The configuration now lists them.

full2, with ``--record``, on the unchanged database::

  SIGNOFF FAIL crx_top (not signed off): 26 passed; failed: mutants, crossings, electrical
  fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
  fail unlisted/func: 1494 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to
       u_rx_fifo.u_core_reset_sync.stage1 (rx_clk), rst_core_n (asynchronous) to u_vit.write_pending (clk_core)
  fail slew/func/ss_100C_1v60: 2 pins over; worst clock_centre_west/A 1.32 ns (at most 1),
       clock_centre_east/A 1.253 ns (at most 1)

The crossings of ``rst_core_n`` come from the test-mode bypass of the core reset. Synthesis built it as an a222oi gate
whose third product, the pin ANDed with the clk_ctl side of the mux, is the consensus term of the other two: while
test_mode is 0 it never changes the output, but static analysis with test_mode held at 0 still finds a path from the pin
through it into 1,494 clk_core flops. The RTL sends the pin only to its clk_ctl synchronizer in that mode, and the
equivalence checks prove the netlist equal to the RTL, so the crossing is listed with that reason (scheme other, not
verified by the sign-off command). Instantiating the bypass mux as a kept cell would remove the term. It was not done
before this landing because it needs a new synthesis and layout.

The two slew misses are the inputs of the trunk's centre buffers, which the root drives over 2.6 mm of double-width
met3 and met4. A repeater on that net, as an ECO on the routed database, was not made before this landing.

The other checks passed: lock, design, size, structure, equiv, bench, coverage, gatesim (both netlists, four starts
each), rtl, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, sdc,
constrained, exceptions and goals. Figures: hold slack +0.037 ns, power 121.2 mW, IR drop 0.35%, wire length 2.88 m,
cell area 739,806 um2, no router or DRC markers.

backend_full4, on the layout rebuilt with one repeater on the clk_core trunk (clock_trunk.py cuts the root's wire into
segments of at most 2 mm), fixed the two slew misses::

  SIGNOFF FAIL crx_top (not signed off): 28 passed; failed: electrical; open: mutants
  fail pending/slew/func/ss_100C_1v60: nothing fails under the pending row ...: remove the row
  PASS  record       16 of 16 items passed

Its only failures are the two pending rows that the fix made stale, now removed. Hold +0.027 ns, power 121.2 mW, IR
drop 0.35%, DRC and LVS clean, figures within 2% of runs/signoff.csv. The repeater costs clk_core 0.15 ns of insertion
(4.35 to 4.73 ns at ss).

full5, with ``--record``, on the layout of 63b2f5d (inverter trunk, clock gates at their registers' median, the
trunk's wide rule on met4 only, RTL 7450a2b)::

  SIGNOFF OPEN crx_top (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
  fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
  PASS  slack        42 of 42 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          12 of 12 items passed
  drop/VDD 0.34911 % (at most 3), drop/VSS 0.34311 % (at most 3)

Everything but the mutants passes. The five surviving mutants are the same as in every run before, and stand in the
pending list with the reasons. Hold slack +0.059 ns, power 121.0 mW, IR drop 0.35% on each rail, wire length 2.89 m,
cell area 736,359 um2, no router or DRC markers. The figures were recorded to runs/signoff.csv. On the same database
the project's checks pass: clock report (clk_core 2.98 to 3.47 ns at ss, skew 0.48 ns), capture window, and the
shift-skew timing with the pins 10 ns apart.

full6, with ``--record``, at commit 9585bc0 on the same layout (the flow of 63b2f5d, RTL 7450a2b), after the bench's
``rx_reset`` run gained the PLL stop inside its rx reset::

  SIGNOFF OPEN crx_top (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
  PASS  bench        17 of 17 items passed
  PASS  gatesim      24 of 24 items passed
  fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The same 28 checks pass and the same five mutants survive. Every recorded figure equals full5's (runs/signoff.csv is
unchanged): hold +0.059 ns, power 121.0 mW, IR drop 0.35%, cell area 736,359 um2. The run took 47 min on 8 threads.

full7, with ``--record``, at commit abf984c on the layout that its flow builds (the routed-wire clock ECO now also
trims the padded register branches, RTL 7450a2b)::

  SIGNOFF OPEN crx_top (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
  PASS  slack        42 of 42 items passed
  PASS  clocks       16 of 16 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          12 of 12 items passed
  drop/VDD 0.34906 % (at most 3), drop/VSS 0.34311 % (at most 3)
  fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The same 28 checks pass and the same five mutants survive. Against full6: hold +0.056 ns (was +0.059), power
121.0 mW, IR drop 0.35% on each rail, cell area 736,324 um2 (35 um2 less, the delay cells taken out), wire length
2.89 m, no router or DRC markers. The figures were recorded to runs/signoff.csv. On the same database the project's
checks pass: clock report (clk_core 2.98 to 3.37 ns at ss, skew 0.38 ns), capture window, shift-skew timing with the
pins 10 ns apart, scan shift through all eight chains and the four-state reset check. The run took 46 min on 8 threads.

full8, with ``--record``, at commit 5ea2b51 on the layout that its flow builds (the routed-wire clock ECO also pads
the early unpadded tap 5, RTL 7450a2b)::

  SIGNOFF OPEN crx_top (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
  PASS  slack        42 of 42 items passed
  PASS  clocks       16 of 16 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          12 of 12 items passed
  drop/VDD 0.34906 % (at most 3), drop/VSS 0.34311 % (at most 3)
  fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The same 28 checks pass and the same five mutants survive. Against full7: hold +0.059 ns (was +0.056), power
121.0 mW, IR drop 0.35% on each rail, cell area 736,319 um2, wire length 2.89 m, no router or DRC markers. The
figures were recorded to runs/signoff.csv. On the same database the project's checks pass: clock report (clk_core
3.09 to 3.37 ns at ss, skew 0.28 ns), capture window, shift-skew timing with the pins 10 ns apart, scan shift through
all eight chains and the four-state reset check. The run took 47 min on 8 threads.

full9, ``make signoff`` in the working checkout at commit c3c52cc (the bench's ``disable`` run cuts slot 3's search
and enables the slot on the edge where its detection would complete; layout, flow and RTL as full8, so every stage
before the sign-off run was found up to date)::

  SIGNOFF PASS crx_top: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  bench        17 of 17 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
        all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
        control: 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)
  PASS  slack        42 of 42 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          12 of 12 items passed
  PASS  record       16 of 16 items passed
  drop/VDD 0.34906 % (at most 3), drop/VSS 0.34311 % (at most 3)

Every check passes. Mutant 18 is caught by the ``disable`` run; 8, 9, 10 and 21 survive, with their reasons in
``runs/mutant_proofs.rst``. The recorded figures equal full8's (the record check compared all 16, and
runs/signoff.csv is unchanged): hold +0.059 ns, power 121.0 mW, IR drop 0.35% on each rail, cell area 736,319 um2,
wire length 2.89 m, coverage 98.6% of lines and 97.6% of branches. The project's checks that ``make signoff`` runs
after it pass on the same database and wrote the same tables: scan shift through all eight chains of the routed
netlist, the four-state reset check on the RTL and the routed netlist, the clock report, the capture window and the
shift-skew timing. The whole target took 46 min 30 s on 8 threads.

full10, with ``--record``, in the working checkout at commit b2569b4 on the same database as full9 (the run started
at d696b28 with ``signoff/pending`` already emptied, which b2569b4 commits beside documents only; every stage was
found up to date; the configuration now takes the locked limits with the outline goals, ``die_area_um2`` at most
6,220,000 and ``die_aspect`` between 1.48 and 1.52, and ``signoff/pending`` is empty)::

  SIGNOFF PASS crx_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  PASS  goals        4 of 4 items passed
  PASS  mutants      2 of 2 items passed
  PASS  slack        42 of 42 items passed
  figures: ... die_area_um2=6.2178e+06 ... setup_slack_ns=0 hold_slack_ns=0.058778 ... die_aspect=1.4941

Every figure equals full9's, and runs/signoff.csv gains ``die_aspect`` (1.4941, a die of 3,047.96 x 2,040.00 um).
The record check is not applicable in a recording run. The sign-off command took 46 min 27 s on 8 threads. Its
timing reports give the same worst paths as release-3's (``runs/timing_excerpt.rst``).

