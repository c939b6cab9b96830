Layout of release 1.5
=====================

Release 1.5 is a new layout of the 1.5 RTL (commit 35e3b17, with the detector's window sums) on release 1.0's
outline, pins, SRAM places and grid, built by ``make signoff-1.5`` in a clean clone at 6 threads. Synthesis gave
71,520 cells and 15,887 clk_core sinks, against 11,175 in 1.4. The routed and recovered layout uses 52% of the
core, with no router DRC and no antenna violation.

With 1.3's tree the new detectors took clk_core's latest sink to 4.018 ns at ss without derates (4.219 ns with
them). The paths of the latest sinks showed three causes. The detectors' unit gates were copied by register count
alone, so one copy of 102 registers spread over 450 by 600 um and got a six-stage tree. Every quarter's unit gates
hung on one driver beside the quarter (up to 66 gates), whose 0.5 ns slew slowed each gate as well. And groups made
by count, of unit gates and of a tap's inferred gates, could reach across the FFT's RAM (one group of seven gates
spanned 530 um). We now copy unit gates in compact banks of at most 24 registers within 150 um, which each gate
drives itself. Each half's unit gates get an inverter of their own beside the half's centre, and groups are kept
within 400 um (unit gates) and 250 um (inferred gates).

=========================================== ======================= ============== ============================
Tree (clk_core at ss, without derates)      CTS estimate            routed         note
=========================================== ======================= ============== ============================
1.3's tree, 1.5 RTL (working copy)          3.615 to 3.977          3.692 to 4.018 detect copies 6 stages deep
unit gates split by span, 2-level drivers   3.189 to 3.709          -              driver inverter at fo 32
compact banks, groups of 16 (committed RTL) 2.955 to 3.392          2.941 to 3.515 FFT group across the RAM
centre inverter for unit gates, span limits 2.780 to 3.150          2.773 to 3.144 the layout as built
=========================================== ======================= ============== ============================

With the 5% late derate the latest sink is about 3.30 ns, 0.20 ns under the 3.5 ns cap, and the derated skew about
0.67 ns against 0.7. Both are estimates from the flow's own report: the clock report has not yet run on this
layout. Setup at ss is 1.014 ns and hold at ff 0.045 ns in func mode.

Second layout
-------------

The first release run failed the clock-pin slew bar at tt (7,521 of 16,637 pins over 150 ps, the worst 241 ps).
Our own reading of its routed layout at tt (the flow's extraction, the func constraints) put all but 15 of 8,066 pins
over behind unit gates, and by the gate's bank the slew of an ``sdlclkp_4`` was:

=============== ====== ================= =========================
registers       gates  slew, median      slew, worst
=============== ====== ================= =========================
8               281    96 ps             140 ps
10 to 11        6      101 to 114 ps     132 ps
13 to 14        131    149 to 157 ps     208 ps
18 to 22        329    177 to 221 ps     245 ps
=============== ====== ================= =========================

So a unit gate now drives at most 11 registers, and a larger bank is cut into as few parts as that allows (24 gives
three parts of 8). We also tried keeping banks of 24 with a clock buffer below each gate of more than 11, which would
have cost no clock power on the cycles the gate is shut. The buffer is a stage that the gates of inferred banks do
not have, and the tree estimate went from 2.775 - 3.130 ns to 3.139 - 3.507 ns at ss without derates, over the cap,
so it was dropped.

Layout-1.5b (the flow of 2712bd1 in a development build at 8 threads, which the second release run rebuilds) makes
819 unit-gate copies instead of 470. The tree estimate is unchanged at 2.775 to 3.130 ns, but the smaller banks come
out early on the routed wires, and the route stage's clock ECO pads 497 branches against 71. Every one of those
gates and pads toggles on each core edge, so power rises. On the flow's extraction 298 clock pins stay over 150 ps
at tt: gates of 10 or 11 registers that spread widest (up to 187 ps), and SRAM gates whose buffer drives up to a
millimetre of wire, four of which the clock ECO took down to a ``clkbuf_8`` or ``clkbuf_4`` to set their delay (up
to 264 ps). Routed timing in func mode is +0.688 ns setup at ss and +0.039 ns hold at ff.

The spare groups' open outputs now carry a met1 blockage over one mcon landing. A 0.6 um square at the middle of
each output's widest shape left one output shut in (``spare_g41_a21oi/Y``, too close to its own inputs for an mcon)
and made the router loop a tie net at the finish stage's wiring check. The landing is now the spot farthest from the
cell's other pins, blocked as the mcon's met1 pad and the layer's spacing. The spare table passes on layout-1.5b
(every spare pin reachable, the farthest point 193.9 um from a spare of its kind).

Those blockages, squares of the pad and the spacing, often sat at the cell's side, where they shut in 41 pins of
neighbouring cells: layout-1.5b's route left 81 violations, each against a blockage, and the router's antenna repair
never ran, so 484 nets break the antenna rules (release-1.5b, ``release_1_5.rst``). The spare table could not see
this, since it reads wires, not blockages. Each blockage is now the pad alone, from which the router keeps its
spacing, at least a pad and that spacing inside the cell's sides. Layout-1.5c (the flow of db555ce in the same
development build) routes with 0 violations and repairs 457 antenna nets with jumpers, leaving 0. The spare table
passes, and the flow's timing is +0.758 ns setup at ss and +0.037 ns hold at ff in func mode. The third release run,
release-1.5c, rebuilt this flow from a fresh clone, and the sign-off found no antenna net and no routing fault in it
(``release_1_5.rst``).

Third layout
------------

Release-1.5c measured 104.60 mW against the 100 mW goal. By the sign-off's power table its unit gates cost the
most clock power for what they gate: 937 gate copies, one for each bank of at most 11 registers, their 95 group
drivers (``clkbuf_16``) and 679 of the route stage's delay cells in front of them all toggled on every core edge,
while 529 of the copies, the detectors' line gates, were open on about 0.6% of the workload's edges. The copies
were there for the tt clock-pin slew, which an ``sdlclkp_4`` breaks above about 11 registers and which 175 pins
still broke behind gates of 10 or 11 spread registers.

Layout-1.5d keeps the banks and gives each a clock buffer of its own (``clkbuf_8`` above six registers, else
``clkbuf_4``), which toggles only while its gate is open; up to four banks within 120 um share one gate. The
buffer is a stage that the copies did not have, and on 1.5c's tree it made those branches 0.2 to 0.3 ns later than
the rest, over the insertion cap. The gates therefore hang on the centre's gate inverters in front of the group
drivers, which go: in 1.5c a group driver took about 0.34 ns at ss. The trials that led there ran the clock stage
alone on release-1.5c's synthesis and placement, at 8 threads, from development builds of this flow's scripts
(each row: clk_core's range of register arrival at ss without derates, on the placement's estimates, after the
stage's padding):

=============================================================== ============== ===============================
Trial                                                           arrival, ns    cause of the latest branches
=============================================================== ============== ===============================
release-1.5c's stage as built                                   2.775 to 3.130 taps' trees
gates per cluster of 8 banks on the centre's inverters          3.235 to 3.555 one inverter driving 61 gates
  the same, an inverter for each two groups of gates            3.444 to 3.839 an inverter driving 15 (1.08 ns)
clusters of 4 banks, group drivers on the quarters' inverters   3.128 to 3.590 quarter nets of 23 loads
  an inverter of their own for each quarter on the centre       3.185 to 3.523 the centre's edge (0.43 ns)
only line, DDC and FFT gates buffered, gates kept in place      3.083 to 3.470 one tap 0.3 ns later (plan moved)
  the plan weighting a gate by the registers behind its buffers 2.999 to 3.443 buffered gates, 3.30 ns
  buffered gates on the centre's inverters, 6 groups each       2.862 to 3.249 detect gates on loaded inverters
  an inverter for each quarter's gate inverters on the trunk    3.040 to 3.371 the trunk's edge (0.69 ns)
every unit gate buffered, on the centre's inverters, 6 groups   2.810 to 3.191 layout-1.5d
  the same, 4 groups each                                       2.808 to 3.257 -
=============================================================== ============== ===============================

Layout-1.5d (the scripts of 50e7aaa, before its comments were edited, in a development build on release-1.5c's
synthesis and placement, 8 threads) has 304 unit gates and 927 bank buffers in place of 937 gates; the route stage's
clock ECO changed 194 branches (717 in 1.5c) and the layout carries 338 delay cells (922). It routes with no violation and no antenna net. On its recovered
database the clock report gives clk_core 3.446 ns insertion and 0.695 ns skew at ss with derates, against caps of
3.5 and 0.7 (1.5c: 3.421 and 0.659). The skew's margin is 5 ps: the earliest sinks are registers behind
``sdlclkp_1`` inferred gates of one register, which 1.5c had too, and the latest are a line gate's banks that the
ECO padded into its window. Our reading at tt (the flow's extraction, the func constraints) finds no register clock
pin over 135 ps. Flow timing is +0.771 ns setup at ss and +0.025 ns hold at ff in func mode.

Power was estimated with OpenROAD on the recovered layouts of release-1.5c and layout-1.5d alike, from tt
parasitics and the activity of release-1.5c's sign-off workload (new clock pins taking their gate's activity):
1.5c 50.99 mW and 1.5d 45.67 mW, without the SRAMs' stated 54 mW. The same estimate read 0.39 mW over the
sign-off's 104.60 mW on 1.5c. By cell: unit gates 2.15 mW less, group drivers 2.89 mW less, delay cells 2.21 mW
less, bank buffers 1.39 mW more (0.98 of it at the detect gates' banks, open about 40% of the time), the centre's
inverters 0.34 mW more. The fourth release run, release-1.5d, rebuilt this flow from a fresh clone and repeated
layout-1.5d stage for stage; its sign-off measured 99.34 mW and no clock pin over the slew bar (``release_1_5.rst``).

Open points
-----------

- Shift mode misses setup at ss on five falling-edge rx capture flops (4.071 ns in release-1.5d): scan_en arrives
  16 ns after the register mean, and its 5 ns buffer tree leaves no room in the half cycle.
- clk_core's derated skew keeps 5 ps of margin against its 0.7 ns cap in release-1.5d. The earliest sinks are
  registers behind inferred gates of one register (``sdlclkp_1``), which no stage of the flow pads, and the latest
  a line gate's banks that the route stage's clock ECO padded into its window.
- The power goal is met by 0.66 mW (99.34 mW). The detect gates are open about 40% of the time, so their bank
  buffers toggle often: by our estimate the detect gates and their buffers take 1.34 mW against 1.16 mW for the
  copies of release-1.5c, whose group drivers and delay cells are not counted in that.
