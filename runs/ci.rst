Continuous integration run
==========================

``.ci/run`` in a fresh clone of commit 449e294 (release-1.5d's design with the integration notes and README of its
figures), with an empty HOME, a bare environment and an empty build folder, 15 cores, nothing else running: exit 0 in
13 min 7 s (787 s). Model self-test, then the bench through the sign-off command (design 14 of 14, bench 17 of 17,
coverage 3 of 3, mutants 2 of 2 with the same nine survivors), the unit benches, their bad copies and the SRAM
assertion faults, beside the 1.5 RTL through the flow up to the stitched chains: 0 faults in func and shift mode,
the early run on the stitched DEF (exceptions, sdc, constrained, placement), the stitched netlist EQUIVALENT to the
RTL, the floorplan and scan check (39,274 passed, 0 failed) and 544 clock gates with every test enable on scan_en.
The mutants took 740 s, and the bench's runs 30 s in all.

``.ci/run`` in a fresh clone of commit 50e7aaa (the clock change of release 1.5's fourth layout, which CI's flow
up to the stitched chains does not reach), with an empty HOME, a bare environment and an empty build folder, 15
cores, beside the fourth release run of 1.5: exit 0 in 14 min 17 s (857 s), with the results of the run on eb7b1bb
below (bench 17 of 17, coverage 3 of 3, mutants 2 of 2, the stitched netlist EQUIVALENT to the RTL, the floorplan
and scan check 39,274 passed and 0 failed). The mutants took 808 s, and the bench's runs 44 s in all.

``.ci/run`` in a fresh clone of commit ddab8b2 (eb7b1bb's bench and flow with release-1.5c's records and pending
rows), with an empty HOME, a bare environment and an empty build folder, 15 cores, nothing else running: exit 0 in
13 min 19 s (799 s), with the results of the run on eb7b1bb below (bench 17 of 17, mutants 2 of 2, the stitched
netlist EQUIVALENT to the RTL, the floorplan and scan check 39,274 passed and 0 failed, 544 clock gates with every
test enable on scan_en). The mutants took 748 s.

``.ci/run`` in a fresh clone of commit eb7b1bb (the bench with one process for each run), with an empty HOME, a
bare environment (``env -i`` with the path and the kit's location) and an empty build folder, 15 cores, beside the
sign-off of release-1.5c: exit 0 in 14 min 27 s (867 s). Model self-test, then the bench through the sign-off
command (design 14 of 14, bench 17 of 17, coverage 3 of 3, mutants 2 of 2 with the same nine survivors as on
7ce9c99), the unit benches, their bad copies and the SRAM assertion faults, beside the 1.5 RTL through the flow up to
the stitched chains: 0 faults in func and shift mode, the early run on the stitched DEF (exceptions, sdc,
constrained, placement), the stitched netlist EQUIVALENT to the RTL, the floorplan and scan check (39,274 passed, 0
failed) and 544 clock gates with every test enable on scan_en. The mutants took 818 s against 2,367 s on 7ce9c99,
because the bench now builds in about a minute instead of seven, and the bench's runs took 41 s in all, just over
the 40 s that the sign-off's note asks for.

``.ci/run`` in a fresh clone of commit 7ce9c99 (release 1.5's second layout flow and the bench's new test-mode rx
reset phase), with an empty HOME and an empty build folder, 15 cores, beside the second release run of 1.5: exit 0 in
40 min 43 s (2,443 s). Model self-test, then the bench through the sign-off command (design 14 of 14, bench 17 of
17, coverage 3 of 3, mutants 2 of 2 with 26 of 30 over all modules), the unit benches, their bad copies and the SRAM
assertion faults, beside the 1.5 RTL through the flow up to the stitched chains: 0 faults in func and shift mode, the
early run on the stitched DEF (exceptions, sdc, constrained, placement), the stitched netlist EQUIVALENT to the RTL,
and the floorplan and scan check (39,274 passed, 0 failed) and 544 clock gates with every test enable on scan_en.
The mutants took 2,367 s of it, and the bench's runs 61 s in all (the sign-off's note asks for under 40 s), so CI
stays far over the 20-minute aim; it was not timed alone.

``.ci/run`` in a fresh clone of commit 3f89850 (release 1.5's RTL and flow, with the mutants listed in
``signoff/pending``), with an empty HOME and an empty build folder, 15 cores, beside release 1.5's release run:
exit 0 in 45 min 36 s. Model self-test, then release 1.5's bench through the sign-off command (design, bench 17 of
17, coverage 3 of 3, mutants OPEN at 25 of 30 under its pending row), the fifteen unit benches, their four bad copies
and the 13 SRAM assertion faults each caught, beside the 1.5 RTL through the flow up to the stitched chains: 0 faults
in func and shift mode, the early run on the stitched DEF, the stitched netlist EQUIVALENT to the RTL and 544 clock
gates, every SCE on scan_en, none behind another, ten SRAM gates. A first run on 322eb13, before the mutants' row,
failed on the mutants after 42 min 5 s. Both times are far over the 20-minute aim because the release run shared
the machine; CI alone was not timed for 1.5.

``.ci/run`` in a fresh clone of commit 821fa0b (release 1.4 with its release tables), with an empty HOME and an
empty build folder, 15 cores, beside the release run's ``--release`` sign-off at 8 threads: exit 0 in 17 min 1 s
(1,021 s). Model self-test, then release 1.4's bench through the sign-off command (design 14 of 14, bench 17 of 17,
coverage 3 of 3, mutants 2 of 2 items), the fifteen unit benches, the 13 SRAM assertion faults each caught and the
RTL check against 1.3 (664 of 700 points proved equal with REVISION's outputs left out, the full run differing at
``s_axil_bresp[1]``), beside the 1.4 RTL through 1.3's flow up to the stitched chains: 0 faults in func and shift
mode, the early run on the stitched DEF (sdc, exceptions, constrained, placement), the stitched netlist EQUIVALENT
to the RTL with the gating's hints, the floorplan and scan check (25,955 passed, 0 failed) and the clock gate check
(543 gates, every SCE on scan_en, none behind another, ten SRAM gates). The time was taken with the other sign-off
run sharing the machine, so it is an upper bound for CI alone. The lock check is not applicable in a clone.

``.ci/run`` in a fresh clone of commit 8d75f0b (914adb6 with the release records), with an empty HOME and an empty
build folder, 15 cores, on a newly started machine with nothing else running: exit 0 in 14 min 1 s (841 s), with the
same results as the run on 914adb6 below: design 14 of 14, bench 17 of 17, coverage 3 of 3, mutants 2 of 2 items;
stitch 0 faults in func and shift mode; the early run on the stitched DEF passed sdc, exceptions, constrained and
placement; the stitched netlist EQUIVALENT to the RTL; 543 clock gates, every SCE on scan_en, none behind another,
ten SRAM gates; the 13 assertion faults each caught; the RTL check 660 of 670 points equal, the ten macro clock pins
differing. The lock check is not applicable in a clone, which holds no locked copy to compare with.

``.ci/run`` in a fresh clone of commit 914adb6 (release 1.3, 91382b8, with the gate check's mend), with an empty
HOME and an empty build folder, 15 cores, nothing else running: exit 0 in 12 min 45 s (765 s). Model self-test, then
release 1.3's bench through the sign-off command (design 14 of 14, bench 17 of 17, coverage 3 of 3, mutants passed
with the same survivors), the fourteen unit benches and the equalizer's second run, the 13 SRAM assertion faults and
the RTL check against 1.1 (660 of 670 points equal, the ten macro clock pins differing), beside 1.3's flow through
stitching: constraints in func and shift mode, the early run on the stitched DEF, the stitched netlist equivalent
to the RTL with the gating's hints, the floorplan and scan check and the clock gate check (543 gates, every SCE on
scan_en, none behind another gate, the ten SRAM gates). The first try, on 91382b8 beside the release run, failed
only at the gate check: on the stitched netlist the eight unused clk1 pins are held low through repair's buffers
and inverters, which the check took for clocks without a gate; 914adb6 traces them to the tie cell.

``.ci/run`` in a fresh clone of commit f166a4f (release 1.2, ba0cf44, with the CI gate check's prerequisite), with
an empty HOME and an empty build folder, 15 cores, beside the release run release-1.2 on the same machine: exit 0 in
15 min 6 s (906 s). Model self-test, then release 1.2's bench through the sign-off command (design 14 of 14, bench 17
of 17, coverage 3 of 3, mutants passed with the same survivors), beside 1.2's flow through stitching: constraints in
func and shift mode with no fault, the early run on the stitched DEF (exceptions, sdc, constrained, placement), the
stitched netlist equivalent to the RTL with the gating's hints, the floorplan and scan check (25,968 passed, 0
failed) and the clock gate check (584 gates, every SCE on scan_en, none behind another gate). The first try on
ba0cf44 failed at once: the gate check ran ahead of the flow under ``make -j`` and found no netlist, which f166a4f
mends.

``.ci/run`` in a fresh clone of commit 1155b43 (release 1.1 with its records), with an empty HOME and an empty build
folder, 15 cores, nothing else running: exit 0 in 12 min 52 s (772 s). Model self-test, then release 1.1's bench
through the sign-off command (design 14 of 14, bench 17 of 17 with the detector's new assertion and the ``disable``
run's abort delay, coverage 3 of 3, mutants passed with the same survivors as 1.0), beside the 1.0 flow through
stitching: the early run on the stitched DEF (sdc, exceptions, constrained, placement), the stitched netlist
equivalent to the RTL and the floorplan and scan check (25,922 passed, 0 failed). The lock check is not applicable in
a clone and passes in the working checkout.

``.ci/run`` in a fresh clone of commit 609216e (release 1.0's content with later documents), with an empty HOME and
an empty build folder, 15 cores: exit 0 in 18 min 33 s (1,113 s), right after the release run on the same machine.
Model self-test, design 14 of 14, bench 17 of 17, coverage 3 of 3, mutants passed (26 of 30 over all modules, 16 of
20 in control logic), the early run on the stitched DEF (exceptions, sdc, constrained, placement), the stitched
netlist equivalent to the RTL and the floorplan and scan check (25,922 passed, 0 failed). The lock check passes in
the working checkout (full10), and the tool versions match ``tools/README.rst``.

``.ci/run`` in a fresh clone of commit fb4313b (the bench's ``disable`` run with the cut search, and the records of
full9), with an empty HOME and an empty build folder, 15 cores: exit 0 in 10 min 43 s (643 s). Model self-test,
design 14 of 14, bench 17 of 17, coverage 3 of 3, mutants passed (26 of 30 over all modules, 16 of 20 in control
logic), the early run on the stitched DEF (exceptions, sdc, constrained, placement), the stitched netlist equivalent
to the RTL and the floorplan and scan check (25,922 passed, 0 failed).

``.ci/run`` in a fresh clone of commit d8dc58b (records only since 1f8b033), with an empty HOME and an empty build
folder, 15 cores: exit 0 in 17 min 34 s (1,054 s). Model self-test, design 14 of 14, bench 17 of 17, coverage 3 of
3, mutants open at 25 of 30 with the same survivors (8, 9, 10, 18, 21; control draw 16 of 20), the early run on the
stitched DEF (exceptions, sdc, constrained, placement), the stitched netlist equivalent to the RTL and the floorplan
and scan check (25,922 passed, 0 failed). In the working checkout the lock check passed on the same day, with the
locked limits unchanged, and the tool versions matched ``tools/README.rst``.

``.ci/run`` in a fresh clone of commit 1f8b033 (records and pending reasons only since the release run), with an
empty HOME and an empty build folder, 15 cores: exit 0 in 17 min 23 s (1,043 s). Model self-test, design 14 of 14,
bench 17 of 17, coverage 3 of 3, mutants open at 25 of 30 with the same survivors, the early run on the stitched DEF,
the stitched netlist equivalent to the RTL and the floorplan and scan check (25,922 passed, 0 failed).

``.ci/run`` in a fresh clone of commit 7d6fbc8 (documents and pending reasons only since the release run), with an
empty HOME and an empty build folder, 15 cores: exit 0 in 18 min 6 s (1,086 s). Model self-test, design 14 of 14,
bench 17 of 17, coverage 3 of 3, mutants open at 25 of 30 with the same survivors, the early run on the stitched DEF
(exceptions, sdc, constrained, placement), the stitched netlist equivalent to the RTL and the floorplan and scan check
(25,922 passed, 0 failed).

``.ci/run`` in a fresh clone of commit 3178aa8 (the routed-wire ECO that pads tap 5, sign-off full8 recorded), with
an empty HOME and an empty build folder, 15 cores: exit 0 in 17 min 43 s (1,063 s). Model self-test, design 14 of
14, bench 17 of 17, coverage 3 of 3, mutants open at 25 of 30 with the same survivors, the early run on the
stitched DEF (exceptions, sdc, constrained, placement), the stitched netlist equivalent to the RTL and the
floorplan and scan check (25,922 passed, 0 failed). The flow through placement is unchanged by those commits.

``.ci/run`` in a fresh clone of commit 5019904 (the routed-wire clock ECO and the hand-off views check), with an empty
HOME and an empty build folder, 15 cores: exit 0 in 18 min 15 s (1,095 s). Model self-test, design 14 of 14, bench 17
of 17, coverage 3 of 3, mutants open at 25 of 30 with the same survivors, the early run on the stitched DEF
(exceptions, sdc, constrained, placement), the stitched netlist equivalent to the RTL and the floorplan and scan check
(25,922 passed, 0 failed). The flow through placement is unchanged by those commits.

``.ci/run`` in a fresh clone of commit 1a8453a (the bench with the PLL stop in ``rx_reset``), with an empty HOME and an
empty build folder, 15 cores: exit 0 in 17 min 41 s (1,061 s). Bench 17 of 17, coverage 3 of 3, mutants open at 25 of
30 with the same survivors, the stitched netlist equivalent to the RTL, the early run and the floorplan and scan check
(25,922 passed, 0 failed) as on 64f86bf below.

``.ci/run`` in a fresh clone of commit ae5e805, with an empty HOME and an empty build folder, 15 cores: exit 0 in
18 min 36 s (1,116 s), with the same results as the run on 64f86bf below. The mutants (25 of 30) stay open as listed.

``.ci/run`` in a fresh clone of commit 64f86bf, with an empty HOME and an empty build folder, 15 cores: exit 0 in
17 min 53 s (real, with 79.6 min of CPU). The bench's checks (7 threads) and the flow through placement (8 threads) ran side
by side::

  PASS test_coding, test_channel_fft, test_filter_bank, test_frames, test_slope   (model self-test)
  N/A   lock         (a clone holds no locked copy to compare with)
  PASS  design       14 of 14 items passed
  PASS  bench        17 of 17 items passed, 258 s
  PASS  coverage     3 of 3 items passed, 266 s
  OPEN  mutants      1 of 2 items passed, 1066 s   (25 of 30 over all modules, listed in signoff/pending)
  stitch, func mode: 0 faults
  stitch, shift mode: 0 faults
  early run on the stitched DEF: exceptions, sdc, constrained, placement PASS
  equivalence of the stitched netlist with the RTL: EQUIVALENT (scan_en held at 0)
  floorplan and scan check: utilization 48.7%; 25922 passed, 0 failed

The lock check compares the project's copy of the locked limits with the originals, which a clone does not have. It
passed in the working checkout (full2).

Two earlier attempts failed: the first on the flow's own constraint check, which did not yet expect the static
shift-mode ports (fixed in a696ddd), and the second because a leftover run of the first attempt shared its output
folder, which made the mutants check stop on a missing log.
