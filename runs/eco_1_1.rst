ECO of release 1.1
==================

Release 1.1 fixes the detectors' arming-cycle gain (design review M-1) on the routed 1.0 layout. ``make signoff``
rebuilds the 1.0 layout, whose GDS digest with the dates zeroed must equal release 1.0's, and then runs the ECO as
five stages on it. Nothing of 1.0 is placed again, no clock tree is built, and only the ECO's nets are routed.
Figures below come from the release run release-1.1 at commit c154a42 (``make signoff`` in a clean clone, 8 threads),
whose ECO layout has the same GDS digest as the one built beside it at 4 threads (eco-1.1 in the run table).

Netlist edit
------------

The RTL adds ``held_gain = arm_seen ? gain : GAIN_START`` in front of the hold register's scaling. The hold register
loads only while ``arm`` is high, and the arming cycle is then the one with ``arm_seen`` low, so the edit needs no
``arm`` net, which synthesis left without a name. ``flow/eco_netlist.py`` reads the routed 1.0 netlist, finds each
detector's ``gain``, ``arm_seen`` and ``held_i``/``held_q`` registers by name, and adds one gate for each gain bit
(``gain & arm_seen``, and ``gain | !arm_seen`` for bit 2, whose start value is 1). The cells behind the gain that
reach only the hold register take the new gain. Those that also feed the gain's own update logic (shared inverters
and buffers) are copied for the hold register's side, so that nothing else changes.

========== ============== ================= ====== ============
Detector   Cells behind   Copied for the    Gates  Pins moved
           the gain, hold hold register
           register only
========== ============== ================= ====== ============
u_stf0     185            4                 4      120
u_stf1     181            6                 4      93
u_stf2     183            13                4      150
u_stf3     201            4                 4      46
all                       27                16     409
========== ============== ================= ====== ============

The 47 new cells are 8 ``and2_1``, 4 ``and2_4`` and 4 ``or2b_1`` gates, sized by their fanout (1 to 32), 27
copies of the cells they stand in for (13 ``inv_2``, 3 ``buf_2``, 3 ``inv_4`` and 8 others), and one ``buf_4`` for
each detector beside its ``arm_seen`` register. That register is the smallest scan flop, and the gates sit beside
the hold register's logic, up to 700 um away, so the buffer drives the wire (see below). The edit touches 94 nets:
the 47 new ones, and 47 whose pins changed (the 16 gain nets, the 4 ``arm_seen`` nets and the outputs of the 27
copied cells). The script also writes the edit as a Verilog netlist, and the sign-off equivalence check proves
the final netlist equal to the resynthesized 1.1 RTL (``make eco-equivalence``, 65 s). The 1.0 layout under the same
check fails at 56 registers, exactly ``held_i[0..6]`` and ``held_q[0..6]`` of the four detectors. The sign bit
``[7]`` does not depend on the shift, so it stays equal.

Placement
---------

Each new cell goes to the nearest run of fill cells that holds it, in its row or up to 40 rows away, beside the
middle of the cells that it drives (a copy whose loads are all new cells goes beside its original, and an
``arm_seen`` buffer beside its register). The site must
also lie under no li1 or met1 wire of the 1.0 layout, since the held wires would shut in its pins. All other cells
are locked while the placer legalizes the new ones, which moves none of them. The freed sites left over take fill
again.

* 47 cells placed, median 10.9 um and at most 29.9 um from their target, 64 fill cells removed or resized
* 0 start cells moved or removed (frozen placement), 0 displacement in legalization

Routing
-------

The router on the routed database moves neighbouring wires to make way, clock trunks included, and keeps no wire
marked fixed or dont_touch (tools notes). The first trial rerouted 36 nets that the ECO had not touched, six of them
clock nets, among them ``clock_trunk_0_net``. So the route runs on a copy of the design, read from DEF, in which each
of the other 77,389 nets is a special net whose wires are fixed shapes. The clock nets' shapes are widened by their
non-default rule's extra spacing, so that new wires keep that distance. After the route, ``flow/eco_hold.py``
splices the 94 nets' new wires into the layout's DEF, and the final stage reads that DEF, checks it with the
router's own rule check (0 violations) and a wiring check (0 faults), and writes the database, DEF and netlist ahead
of extraction, as the 1.0 final stage does. It then stops on any pin over its slew, capacitance or fanout limit,
which 1.0 met everywhere.

* global route of the 94 nets: no overflow
* detailed route: 2 violations after the first pass, 0 after the second; 1 antenna jumper
* 0 antenna violations, 0 rule violations in the final layout

Result
------

============================================ =============== ===============
Figure                                       1.0             1.1
============================================ =============== ===============
logic cells added / removed / moved          -               47 / 0 / 0
nets added / rerouted (frozen figures)       -               47 / 94
wire of the 47 existing touched nets (um)    4,971.5         -
wire of the 94 ECO nets (um)                 -               9,095.1
wire added (um)                              -               4,123.7
supply wiring                                -               unchanged
============================================ =============== ===============

The flow's own timing (``summary.txt`` of the final stage) against 1.0 and against 1.0 read from its DEF, which is
how the ECO's final stage reads the layout (``make eco-baseline``), worst slack in ns:

===================== ============ ============ ============ ============
Scene, group          1.0          1.0 via DEF  1.1          1.1 - DEF
===================== ============ ============ ============ ============
func ss, clk_core     +0.394       +0.381       +0.380       -0.001
func ss, clk_ctl      +4.509       +4.513       +4.508       -0.005
func ss, path delay   +3.545       +3.540       +3.531       -0.009
func ff, clk_core     +5.398       +5.394       +5.394       0
func ff, hold         +0.063       +0.065       +0.064       -0.001
shift ss, path delay  +2.521       +2.524       +2.499       -0.025
shift ff, hold        +0.063       +0.065       +0.064       -0.001
===================== ============ ============ ============ ============

Reading the layout from DEF costs the worst clk_core path 13 ps at ss before the ECO touches anything, since the
1.0 figures come from the routed database in the session that routed it. The ECO's own cost is 1 ps there. The
largest change is the shift-mode bound on ``scan_en`` (25 ps of 2.5 ns): its buffer tree crosses the detectors'
area, and the new wires beside it add coupling to a chain whose slews are 0.6 ns. No path needed repair. The sign-off figures of 1.1
against 1.0 are in ``runs/release_1_1.rst``: every sign-off slack item per mode and corner moved by under 2 ps
(``runs/release_1_1/signoff_compare.txt``).

Run times at 4 threads, beside a sign-off run: netlist edit 6 s, placement 27 s (22 s of it finding the wired
sites), routing 40 s, final stage 41 s, GDS 20 s.

What failed on the way
----------------------

* The first placement took the middle of every pin on a new cell's nets, which put gates beside the gain
  registers, far from the hold registers' logic, and added 13.2 mm of wire. Placing beside the loads, as the
  fanout of the gates asks, added 4.0 mm.
* The first held route stopped with no access to 8 pins of new cells, shut in by held met1 wires. Sites under li1
  and met1 wires are now refused.
* Held shapes whose ends fall off the 5 nm grid make the router's last full check of the scratch copy report about
  19,000 off-grid markers. They are on copies only, and the final layout's check finds none.
* The first full sign-off run of the ECO failed the electrical check: the four ``arm_seen`` registers
  (``sdfxtp_1``) drove the gates' long wires with up to 222 fF against their 102.5 fF limit at ss, and 36 pins
  saw slews up to 3.2 ns against 1 ns. The flow had written that report and not read it. One ``buf_4`` beside each
  register now drives the wire, and the final stage fails on any such pin.
* The 1.1 abstract came out with its pins in another order, since the database is read from DEF, and failed the
  byte comparison with 1.0's. It is compared pin by pin now (``scripts/lef_compare.py``), which a changed pin shape
  fails.

Checks seen failing
-------------------

Each check that the ECO's scripts make was run once on a bad input:

* the final stage's electrical stop, on release-1.1a's routed DEF without the ``arm_seen`` buffers: "36 pins over
  their slew, capacitance or fanout limit", exit 1
* the splice's pin check, on a copy of the routed scratch DEF with one pin taken off ``eco_u_stf2_held_gain_1``:
  "net eco_u_stf2_held_gain_1 has other pins in the routed scratch DEF", exit 1
* the abstract's comparison, on a copy of 1.1's LEF with one VDD pin shape moved by 10 nm: "differences: VDD",
  exit 1; the byte comparison it replaced failed on the real abstract's pin order
* the netlist edit's own guards stopped twice on the real netlist while it was written, on cells behind the gain
  that also feed other logic, which led to the copies
* the equivalence of the 1.0 layout against the 1.1 RTL fails, as ``make eco-equivalence`` requires

A metal-only ECO
----------------

This change could not be made in metal alone on 1.0. Release 1.0 has no spare cells, and fill cells have no
transistors, so each of the 47 new cells brings diffusion, poly and implants of its own. The GDS comparison shows
diffusion, poly and contacts changed at exactly 47 placements (``runs/release_1_1/gds_compare.txt``). With spare
gates left in the detectors' area (a few ``and2`` and ``or2b`` gates and inverters, inputs tied), the gates could
have been wired in on metal. The 27 copies would still have needed spares of their kinds, or a netlist edit that
inverts locally instead of copying.
