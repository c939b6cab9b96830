Spare cells of release 1.4
==========================

Release 1.4 adds spare cells for later metal-only changes, laid into 1.3's routed layout as a base-layer ECO.
Nothing of 1.3 moves. Each spare takes sites that hold fill today, and we keep them in groups so that a later fix
anywhere in the block finds one of each kind close by. Every point of the standard-cell area must lie within
200 um, in a straight line, of a spare of each kind. The figures below come from ``make spares-dev``,
``spare-table``, ``spares-dev-bad`` and ``spare-table-bad`` on 1.3's routed database at commit 07d5012, in
``build/spares_dev``, with the router at 4 threads.

A group holds one cell of each kind below, all at moderate drive and all used by the design's own netlist, and a
``conb_1`` whose LO output ties every input of the group low, the flop's CLK, D, SCD and SCE included. The flop
therefore never toggles, and it joins no clock tree and no scan chain. Outputs stay open. Cells are named
``spare_<group>_<kind>`` (``spare_g07_nand2``, ``spare_g07_tie``) and the group's net ``spare_<group>_tie_low``.

============ ================ ============ ==========
Kind         Cell             Width (um)   In 1.3
============ ================ ============ ==========
inv          ``inv_2``        1.38         1,601
buf          ``buf_2``        1.84         971
nand2        ``nand2_2``      2.30         508
nor2         ``nor2_2``       2.30         240
and2         ``and2_2``       2.76         101
or2          ``or2_2``        2.30         44
a21oi        ``a21oi_2``      3.22         109
o21ai        ``o21ai_2``      3.22         513
xor2         ``xor2_2``       5.98         43
mux2         ``mux2_2``       4.14         3
sdfxtp       ``sdfxtp_1``     9.66         11,619
tie          ``conb_1``       1.38         145
============ ================ ============ ==========

A group is 40.5 um of row, about 110 um\ :sup:`2`.

Plan
----

``flow_1_4/spare_plan.py`` reads the routed DEF. The standard-cell area is the union of the rows, which the
floorplan cut around each macro and its halo, so no figure of the floorplan is repeated in the script. On 1.3 that
is 3,825,162 um\ :sup:`2` of the 6,110,666 um\ :sup:`2` core, in 2,145 rows that stop 4.14 um short of the nine
macros.

A spare may only go into a run of fill cells that no li1 or met1 signal wire crosses, since a held met1 wire over a
spare's li1 pin would shut it in. Two regions are kept out as well. The first covers the rx capture flops, the 59
flops of ``u_capture``, which sit in three clusters (at the rx pins and near the rx FIFO) and get 20 um of margin.
The second is clk_core's trunk, every shape of the nets on the ``clock_trunk`` rule and of the clock port's net,
plus the 229 cells on them, with 10 um of margin. That leaves 1,905,291 free sites.

The grid is either square (240 to 300 um) or staggered in rows (280 to 360 um), each at 16 offsets, 384 trials in
all. For each trial a group is first taken as the place of its widest cell nearest each grid point. Holes, which
appear where a grid point falls inside a macro and its group lands at the macro's edge, are filled from the grid at
half the pitch. Then every point that the coverage does not need is dropped. The eight best trials are placed in
full, each group as near its point as it goes with every cell within 20 um of the group's middle, and the coverage
is judged again on every kind's real places, samples every 10 um along the middle of every row. A point between
samples can lie at most 5.2 um farther from a spare than the nearest sample, so the plan accepts 194.8 um.

================================= ===========================================
Figure                            Value
================================= ===========================================
grid                              staggered, 305 um pitch, rows 264 um apart
grid points                       99, of which 80 keep a group
groups from the half-pitch grid   7
groups                            87
spare cells                       1,044 (87 ties, no second tie needed)
nearest other group               266 um median, 86 um at least
group to its grid point           22 um median for points inside the core
cell to its group's flop          11.1 um median, 25.6 um at most
farthest sampled point            194.8 um (or2)
plan run time                     89 s
================================= ===========================================

The search estimated 84 groups at the widest cells, and the real groups needed 87. Seven grid points inside macros
placed their group 112 to 184 um away at the macro's edge, and ten points of the grid's margin outside the core
placed theirs at the core's edge.

Insertion
---------

``flow_1_4/spares.tcl`` runs in the router on a copy of the database named by ``SPARE_DB``, with the plan in
``SPARE_PLAN``, and writes ``$SPARE_OUT/crx_top.odb``, ``crx_top.def`` and ``summary.txt``. It removes the fill
under each spare, creates the spare as FIRM and don't-touch, connects its tie net, refills the gaps with the flow's
own fill cells and runs the placement check. It then compares the place, orientation and status of every cell
that was not fill with those read at the start. It routes nothing, since the tie nets are left to 1.4's route stage.

::

  spares 1044
  tie_nets 87
  fill_removed 1422
  fill_added 963
  other_cells_moved 0
  seconds_read 0.3
  seconds_insert 0.8
  seconds_total 2.1

Note that the DEF writes FIRM as FIXED, and that the don't-touch mark lives only in the database. An ECO that
rewires a spare must clear it first.

================= ============ ================== ==========
Figure            1.3          1.3 with spares    Change
================= ============ ================== ==========
cells             70,869       71,913             +1,044
cell area (um2)   727,539.0    737,118.2          +1.30%
fill cells        408,401      407,942            -459
other cells moved                                 0
================= ============ ================== ==========

Table
-----

``scripts/spare_table.py`` reads a DEF and the LEFs. For each kind it gives the count, the farthest sample of the
rows from a spare of that kind, measured to the cell's centre, and the spare pins that are still reachable. A pin
counts as reachable when an mcon of one of the kit's L1M1 vias fits on its li1 shape with the li1 and met1 pads at
the layers' spacing from every other net's wires (the supply rails included). The pin's own tie net does not block
it. The script fails on a missing kind, a kind farther than 200 um, a shut-in pin, and a spare input or flop
clock that no tie cell's LO drives. On 1.3 with the spares (33 s):

::

  kind     cell                         count farthest um         at x, y um   pins reachable
  -------------------------------------------------------------------------------------------
  inv      sky130_fd_sc_hd__inv_2          87       189.4      2110.1, 455.6       174 of 174
  buf      sky130_fd_sc_hd__buf_2          87       191.2        740.1, 12.2       174 of 174
  nand2    sky130_fd_sc_hd__nand2_2        87       193.0        740.1, 12.2       261 of 261
  nor2     sky130_fd_sc_hd__nor2_2         87       193.9        740.1, 12.2       261 of 261
  and2     sky130_fd_sc_hd__and2_2         87       191.4        740.1, 12.2       261 of 261
  or2      sky130_fd_sc_hd__or2_2          87       194.8     2156.6, 1902.6       261 of 261
  a21oi    sky130_fd_sc_hd__a21oi_2        87       191.3      2581.1, 219.0       348 of 348
  o21ai    sky130_fd_sc_hd__o21ai_2        87       192.2      2581.1, 216.2       348 of 348
  xor2     sky130_fd_sc_hd__xor2_2         87       190.5       606.3, 335.9       261 of 261
  mux2     sky130_fd_sc_hd__mux2_2         87       193.8      2100.1, 455.6       348 of 348
  sdfxtp   sky130_fd_sc_hd__sdfxtp_1       87       193.3      2100.1, 455.6       435 of 435
  tie      sky130_fd_sc_hd__conb_1         87       194.1     2156.6, 1905.4       174 of 174

  groups 87, tie nets 87
  spare cells 1044 of 71,913 cells (1.45%), 9,579.2 of 737,118.2 um2 of cell area (1.30%)
  flop clocks tied low 87 of 87, inputs tied low 2175 of 2175
  limit 200 um from every point of the rows to a spare of each kind, sampled every 10 um along the middle of each row (144,117 points)
  result PASS

We also ran the script by hand on 1.4's development layout after its route stage, in which the tie nets are
routed. It gives the same table (71,990 cells, so 1.45% again) with every pin reachable.

Bad inputs
----------

``make spare-table-bad`` makes four bad copies of the table's DEF and passes only if the script exits 1 on each
with the expected line (2 min 21 s in all).

=========================================== ===============================================================
Copy                                        Failure seen
=========================================== ===============================================================
group g40 taken out                         every kind, the farthest 254.3 um (sdfxtp) at 1330.1, 904.4
every mux2 taken out                        kind mux2: no spare of this kind
g10's flop clock taken off its tie net      flop spare_g10_sdfxtp: clock not tied low
g20's inverter moved onto a ``nand2_1``     pin spare_g20_inv/A: no mcon lands clear of other nets' li1 and
                                            met1 (and inv 234.6 um)
=========================================== ===============================================================

``make spares-dev-bad`` plans the first spare over a placed ``nand2_1``. The insertion then stops at the placement
check (DPL-0033, the spare listed under the overlap failures) and writes nothing.

Not checked
-----------

* 87 groups is the fewest of the trials above, not a proven minimum.
* The distance runs to a cell's centre, not to its pins.
* Reachability looks at li1 and met1 in the DEF's wiring only. The spare's own obstructions, the neighbouring cells'
  pins and the way up to met2 are not judged, and no design-rule check was run on the insertion itself.
* The timing, power and equivalence of the layout with spares are left to 1.4's own stages.
