Integration notes
=================

These notes are for the SoC team that places ``crx_top`` at the top level. Ports, registers and the packet format are in
*Interface*, and the plan, floorplan and clocking in *Specification*. Figures below come from the final database of the
frozen design, as the run records name them.

Hand-off views
--------------

``make handoff-1.3`` builds release 1.3's views into ``build/1_3/handoff/`` from its recovered database. Earlier
releases' views come from their release commits (``make release-1.2 RELEASE_TARGETS=signoff`` and so on). The table
gives, for each file, the stage that writes it, what was checked on it and by which run, and what was not checked.

.. list-table::
   :header-rows: 1
   :widths: 24 16 34 26

   * - File
     - Written by
     - Checked
     - Not checked
   * - ``crx_top.gds``, the layout merged with the nine SRAM layouts
     - GDS stage (``flow/gds.py``), copied unchanged
     - DRC and LVS of the sign-off run on this file; its digest with the dates zeroed is in the release record, to
       compare with the next release
     - A top-level DRC with the block placed
   * - ``crx_top.lef``, the abstract
     - hand-off (``flow/handoff.tcl``), from the final database
     - For 1.2 and 1.3, every pin shape with its pin shape and label in the GDS on the same layer, and all drawn metal
       inside the obstructions and pins (``scripts/lef_gds_check.py``); pins equal to 1.1's in shape, layer, direction
       and use (for 1.3 against ``reference/release_1_1/``)
     - For 1.0 and 1.1, the GDS; for every release, a top-level route over the block
   * - ``crx_top_ss_100C_1v60.lib``, ``crx_top_tt_025C_1v80.lib``, ``crx_top_ff_n40C_1v95.lib``, the timing models
     - hand-off, one session a corner, from the func constraints without the driving-cell lines
     - The order of the corners on every clock-to-output arc (``runs/handoff_views.rst``); the ss and ff models timed
       in a top-level wrapper against the block's own timing of each port group (``runs/model_check.txt``)
     - The tt model in context; shift mode, which the models do not hold; setup and hold arcs between corners
   * - ``crx_top.v``, the final netlist
     - final stage (``flow/finish.tcl``)
     - Equivalence with the RTL and gate-level simulation of the bench in the sign-off run; the scan shift simulation
       through every chain and the four-state reset check (``make signoff``)
     - Simulation with timing from the SPEF
   * - ``crx_top.ss_100C_1v60.spef``, ``crx_top.tt_025C_1v80.spef``, ``crx_top.ff_n40C_1v95.spef``
     - final stage, extraction with the kit's max, nominal and min rules
     - Used by the project's clock report, capture window, shift-skew and model checks, which stop on an unannotated
       net they measure
     - A comparison with the sign-off run's own extraction, from which sign-off times the block
   * - ``crx_top.func.sdc``, ``crx_top.shift.sdc``
     - hand-off, written from the flow's constraints with the port budgets resolved to the registers' mean clock
       arrival
     - The source constraints (``constraints/``) are the ones sign-off reads in both modes
     - The written copies are not read back by any check
   * - ``crx_top.capture_skew.txt``, the per-lane capture skew at ss and ff
     - the capture-window check on the final database with its SPEF
     - Each lane and edge against the -1.5 to +1.0 ns window and the 0.5 ns spread (the check fails otherwise)
     - Lanes at tt
   * - ``crx_top.scan_chains.txt``, the scan chain description
     - ``scripts/scan_description.py``, from the stitched chains and the final netlist
     - Every element is in the final netlist, the lockup latches are all listed, each chain starts and ends on
       ``clk_core`` flops; the shift length of each chain is what the scan shift simulation of the routed netlist
       checks
     - Capture cycles and test patterns, which the block does not provide

Release 1.1
~~~~~~~~~~~

Release 1.1 changes four detectors' gain logic by an ECO on the 1.0 layout (47 cells, 94 nets in the detectors'
part of the die), and ``make signoff`` builds its views the same way into ``build/eco/handoff/``. The outline, the
pins and the modes are those of 1.0: the abstract equals 1.0's pin for pin (its pins come in another order), and both
SDC files and the scan chain description equal 1.0's byte for byte. The timing models are written again from the
ECO's database, one session a corner, and pass the same timing-model check against the ECO's layout
(``runs/release_1_1/model_check.txt``). The GDS differs from 1.0's only in the detectors' area, with base layers
changed at the new cells and the fill beside them (``runs/release_1_1/gds_compare.txt``). An SoC that placed 1.0
can take 1.1's GDS, netlist, SPEF and models in place of 1.0's without changing its floorplan or constraints.

Release 1.2
~~~~~~~~~~~

Release 1.2 is the same RTL as 1.1, built again with clock gates that synthesis infers and a sizing recovery after
routing, for lower power at the workload. ``make signoff`` builds its views into ``build/1_2/handoff/``. The
outline, the pins and their order, the SRAM places and the supply pins are those of 1.1, and the abstract equals
1.1's pin for pin and is checked against the 1.2 GDS for every pin shape, label and layer and for metal outside its
obstructions. The source constraints in ``constraints/`` equal 1.1's, so the modes and budgets are unchanged. The
written SDCs equal 1.1's line for line once the reference register of each port budget is set aside: that register is
the one nearest each clock's mean arrival, and the new clock tree picks another. The SoC must therefore take 1.2's
SDCs, timing models, netlist, SPEF and scan chain description together with its GDS, and keep none of 1.1's, since a
pin that 1.1's files name may sit behind a clock gate in 1.2. The clock insertion figures below are release 1.0's,
and the SoC balances its clocks by those of the release it takes (1.2's in ``runs/release_1_2/clock_report.txt``).

Release 1.3
~~~~~~~~~~~

Release 1.3 changes the RTL for lower power: each SRAM port is clocked through a clock gate on its select, and the
block's function at the ports is 1.1's and 1.2's (``runs/release_1_3/rtl_equivalence.txt``). ``make signoff`` builds
its views into ``build/1_3/handoff/``. The outline, the pins and their order, the SRAM places and the supply pins are
those of 1.1 and 1.2. The abstract equals 1.1's pin for pin and is checked against the 1.3 GDS, ``constraints/``
equals 1.1's, and the written SDCs equal 1.1's with the reference register of each port budget set aside
(``build/1_3/handoff/drop_in.txt``). As for 1.2, the SoC takes all of 1.3's views together, GDS, abstract, timing
models, netlist, SPEF, SDCs, capture skew report and scan chain description, and keeps none of an earlier release's,
and it balances its clocks by 1.3's insertion (``runs/release_1_3/clock_report.txt``). 1.3 supersedes 1.2, and 1.4 supersedes 1.3.

Release 1.4
~~~~~~~~~~~

Release 1.4 is 1.3's layout with ``REVISION`` and 1,044 spare cells added by a base-layer ECO: no 1.3 cell moved,
and 1.3's clock tree and routing stay but for the nets that the ECO touched. The function at the ports is 1.3's
except for the new register (``runs/release_1_4/rtl_equivalence.txt``). ``make signoff`` builds its views into
``build/1_4/handoff/``, and the drop-in contract is checked as for 1.3 (``build/1_4/handoff/drop_in.txt``): the
outline, the pins and their order, the SRAM places and the supply pins are 1.1's, the abstract equals 1.1's pin for
pin and is checked against the 1.4 GDS, and the SDCs are 1.1's. The SoC takes all of 1.4's views together and keeps
none of an earlier release's. The clock insertion and the capture skew are 1.3's to within a few picoseconds
(``runs/release_1_4/compare_1_3.txt``), but the SoC takes 1.4's figures.

``REVISION`` (0x0FC) reads ``0x00000104`` and ``ID`` still reads ``0x43525801``. A driver that must work on every
release reads ``REVISION`` and takes an SLVERR response as a release from 1.0 to 1.3, where the address is unmapped.

The spare cells are named ``spare_gNN_KIND``. They are tied off and draw only leakage, they are in no scan chain
(the scan chain description is unchanged), and their flops have their clocks tied low. An SoC flow that checks for
unclocked or unchained flops must exempt them by that prefix. The netlist carries them, and an SoC equivalence
check that compares the block's netlist must leave them out as registers that nothing reads. The metal-only ECO
stage of 1.4 (``runs/eco_1_4_test.rst``) shows how a later fix uses them without changing the base layers.

Release 1.5
~~~~~~~~~~~

Release 1.5 is a new layout of new RTL: the detectors' window sums and sign-change search, the frame-end step of the
frame number, and a test-mode reset bypass that synthesis cannot merge with the functional reset. Every cell and wire
is placed and routed again, so the SoC takes all of 1.5's views together, the netlist, SPEF, timing models and scan
chain description included, and keeps none of 1.4's. The outline, the pins and their order, the SRAM places and the
supply pins are 1.1's, and the abstract equals 1.1's pin for pin and is checked against the 1.5 GDS
(``build/1_5/handoff/drop_in.txt``). The written SDCs equal 1.1's but for scan_en, which shift mode now times as an
input of the scan clock, with the scan ports' budget (see Scan). The clock insertion delays below are 1.5's.

``REVISION`` reads ``0x00000105``. The spare cells are placed with the layout, 81 groups of the same twelve kinds,
named and tied off as in 1.4. Each open spare output has a met1 blockage in the DEF over one mcon landing, which kept
the router off it. A metal-only change removes the blockage of an output it uses.

Physical
--------

The block is a 3:2 rectangle of 3,047.96 x 2,040.00 um. Signals use met1 to met4 only, so the top level may route
met5 over the block away from the block's own met5 straps.

The supply pins are the ends of the met5 straps at the west and east edges: 74 for ``VDD`` and 74 for ``VSS`` on each
edge, each 1.6 um wide and 10 um long, at a pitch of 27.2 um with ``VDD`` and ``VSS`` alternating 13.6 um apart.
``VDD`` runs from y = 38.08 to 2,023.68 um and ``VSS`` from y = 24.48 to 2,010.08 um. The top-level grid must join
every one of them at both edges, for example with a met5 or met4 ring along each edge, because the block's IR-drop
analysis feeds the grid there and nowhere else. Inside the block the met5 straps meet met4 straps between the macros
and the SRAMs' own met4 supply pins. The SRAMs use ``vccd1`` and ``vssd1``, tied to the block's ``VDD`` and ``VSS``.

The rx pins sit at the middle of the west edge, 10 um apart with ``rx_clk`` in the centre, facing the pad ring. AXI4-Stream,
AXI4-Lite and ``irq`` are on the north edge, east part. Clocks, resets, test and scan pins are at the southeast corner,
next to the SoC's clock unit.

Clocks
------

``clk_ctl`` must be exactly half of ``clk_core`` from the same PLL, with its rising edges on every other ``clk_core``
rising edge, because paths between the two are timed as single core cycles. ``rx_clk`` is asynchronous and may stop.

The SoC balances its clocks to the block's clock pins using the insertion delays below, measured by the project's
clock report on the final database with its parasitics, without derates (``runs/clock_report.txt``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - ss min / mean / max (ns)
     - ff min / mean / max (ns)
   * - ``clk_core``
     - 11,169
     - 3.087 / 3.282 / 3.365
     - 1.169 / 1.249 / 1.298
   * - ``clk_ctl``
     - 277
     - 3.143 / 3.232 / 3.250
     - 1.197 / 1.240 / 1.249
   * - ``rx_clk``
     - 489
     - 1.073 / 1.138 / 1.152
     - 0.396 / 0.436 / 0.442

The SRAM clock pins arrive 0.044 to 0.139 ns ahead of the ``clk_core`` register mean at ss and 0.045 to 0.081 ns
ahead at ff, on every one of the ten pins of the nine macros (estimates, see below). ``clk_ctl``'s register mean is 0.051 ns ahead of
``clk_core``'s at ss and 0.009 ns at ff, so the two pins must reach the block in step from the same PLL output.

The AXI port budgets count from each clock's mean register arrival inside the block, not from its clock pin, and the
written SDC names the register clock pins they refer to.

Resets and clock stops
----------------------

The block needs no clock during an rx reset. The PLL clocks must run whenever ``rx_clk`` delivers samples. To stop
them while the transceiver keeps clocking, hold ``rst_rx_n`` low from at least 1 us before the stop until after they
run again: the sample FIFO's write side is then held, one rx reset is counted in ``RX_SAMPLES_LOST``, and frames in
progress close with status 3. The bench's ``rx_reset`` run stops them for 5 us inside an rx reset in mid-traffic and
checks that nothing more is lost and that the frames after it decode intact. Stopped without it, the FIFO fills, the
filter bank receives the held samples back to back when the clocks return and drops one or two of its passes, and
``RX_SAMPLES_LOST`` counts only some of the samples lost (``runs/pll_hold_probe.rst``).

The PLL clocks must run while ``rst_core_n`` and ``rst_ctl_n`` are low, because both resets act on clock edges. The
core reset takes effect about three ``clk_ctl`` cycles after ``rst_core_n`` falls, once any register access to a
core-backed address has finished. A core reset cuts a packet in flight on AXI4-Stream: ``m_axis_tvalid`` falls on a clock
edge with no closing beat, and the next beat on each TID after the reset is a header. Consumers must drop a partial packet
when they see the core reset, or when a header arrives on a TID whose packet is open.

Scan
----

In shift mode (``test_mode`` 1) the SoC puts the tester's 40 ns clock on ``clk_core``, ``clk_ctl`` and ``rx_clk``, and
the reset pins drive the internal resets directly. The 8 chains hold 11,917 flops and 8 lockup latches, 1,489 to 1,490
shift cycles each, and each starts and ends on ``clk_core`` flops. Chains 0 and 1 pass through ``rx_clk`` flops and
chains 6 and 7 through ``clk_ctl`` flops. Every link between clock domains in a chain has a lockup latch clocked by
the source domain, in both directions, so the chains tolerate skew between the three clock pins. The scan chain
description lists every element in shift order with its clock and edge.

The project's scan shift simulation passes with ``clk_ctl`` 1 ns and ``rx_clk`` 3 ns behind ``clk_core`` and with any
skew up to 19.8 ns (half the scan period) in either direction. The SoC must keep the skew between the three clock pins
within 10 ns in shift mode, which leaves half of that margin. The project's shift-skew check times the chains of the
routed block with the shift constraints and ``clk_ctl``, ``rx_clk`` or both 10 ns early or late against ``clk_core``:
the scan data pins after the lockup latches keep at least 6.3 ns of setup and 10.1 ns of hold (``runs/shift_skew.txt``),
and every other scan path keeps the slack it has with the pins in step.

``scan_en`` is held through the shift and is timed as an input of the scan clock. Around every change of
``scan_en``, the assertion before the first shift edge as well as the deassertion after the last one, the SoC's
scan controller must keep it steady at the block's pin from the setup time before to the hold time after each
scan clock edge at each of the three clock pins. Falling edges count too, because the rx capture flops sample on
them. The figures come from release 1.5's first routed layout with its extracted wires, the shift constraints'
derates and uncertainty included, as the project's shift-skew check measures them (``runs/scan_enable_1_5.rst``):

.. list-table::
   :header-rows: 1

   * - Edge at a clock pin
     - Setup before it, ss / tt / ff (ns)
     - Hold after it, ss / tt / ff (ns)
   * - Rising
     - 7.4 / 4.1 / 2.7
     - 2.2 / 1.3 / 0.9
   * - Falling
     - 4.7 / 2.7 / 1.8
     - none

With the clock pins in step this leaves, at ss, 2.2 to 15.3 ns after each rising edge and up to 12.6 ns after
each falling edge. For example, a controller that launches ``scan_en`` on the falling edge of its scan clock and
reaches the pin within 12 ns keeps to the rule. Where the SoC skews the clock pins, each pin's own edges count, so
the skew narrows both windows.

The specification gives ``scan_en`` the scan ports' budget instead, 40% of the scan period outside the block from
its mean clock arrival, and the block misses it in two ways. The five falling-edge rx capture flops need
``scan_en`` 4.7 ns ahead of the falling edge at ss, where the budget leaves 0.3 ns. The flops that ``scan_en``
reaches are in all three clock trees, whose arrivals at ss lie 2.8 ns apart against a window of 1.2 ns. Until
these are closed the SoC keeps to the rule above.

The functional inputs must be held while shifting, since the shift-mode constraints time them as static signals.

Timing at the boundary
----------------------

Port budgets are those of the specification: AXI ports have 45% of their clock's period outside the block, measured from
the block's mean clock arrival. The rx lanes are valid 2.5 ns either side of each rx_clk edge at the pins, and the scan
ports have 40% of the scan period. Inputs are assumed driven by ``sky130_fd_sc_hd__buf_4`` and outputs loaded with
20 fF. Every port has a buffer inside the block.

The timing models hold the functional mode only. In shift mode the SoC times the scan ports on the netlist. Timed in a wrapper with the block's constraints, the ss and ff models agree with the block's own timing within
6 ps on every port group (``runs/model_check.txt``, ``runs/model_check.rst``), with two exceptions that no model can
carry, so the SoC must allow for them:

* The block's output budgets count from a register inside the block whose clock shares the tree with the launching
  register. The block's own output slacks therefore include a clock reconvergence credit of up to 0.286 ns (``irq``
  at ss) that no SoC register earns. The model has no such credit and gives the figure the SoC will see.
* The reset pins are bounded by 13.333 ns with the clock latency ignored. The model's reset arcs net the capture
  register's clock insertion off (3.1 ns at ss, 1.2 ns at ff), so the same bound on the model is that much looser. To
  hold the block's bound at the top, time the reset pins on the netlist and SPEF, or add the insertion to the bound.
  The resets are synchronized inside the block, so the bound only limits their latency.

Estimates
---------

These figures rest on models that are not sign-off quality, and are estimates:

* Every path into or out of an SRAM is timed on the kit's typical-only SRAM view, at ss and ff alike, with a 10% derate
  on the macro in place of a corner view. The worst SRAM read and write slacks are in ``runs/sram_paths.txt`` (read
  setup 4.42 ns at ss, write hold 0.22 ns at ff), and the block's setup and hold figures hold for these paths only as
  estimates.
* The SRAM clock pins' arrivals above take the pins' load from the same views.
* Power (121 mW at the workload) uses the SRAMs' typical view and the specification's 6 mW for each SRAM.
* Static IR drop (0.35% on VDD and 0.34% on VSS) is computed at that power, with the grid fed at the strap ends only.
