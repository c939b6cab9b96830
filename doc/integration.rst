Integration notes
=================

These notes are for the SoC team that places ``crx_top`` at the top level. Ports, registers and the packet format are in
*Interface*, and the plan, floorplan and clocking in *Specification*.

Every layout figure below is that of release 1.5's delivered layout, built and signed off by its release run
release-1.5d (``make signoff`` in a fresh clone of commit 50e7aaa, ``runs/release_1_5.rst``, fourth release run): its
sign-off report and the tables that the project's checks wrote on its final database with its extracted parasitics
(``runs/release_1_5d/``). The ``scan_en`` figures at tt come from the same shift-skew check run at tt on that
database (``runs/release_1_5d/shift_skew_tt.txt``). Release 1.5 is not signed off: its sign-off is open on the
shift-mode ``scan_en`` items alone, and Scan gives the rule that the SoC's scan controller keeps instead. Release 1.4
stays the signed-off block until then; an SoC that takes 1.4 takes its figures from ``runs/release_1_4/``.

Hand-off views
--------------

``make signoff`` (or ``make handoff-1.5`` after the layout) builds release 1.5's views into ``build/1_5/handoff/``.
Earlier releases' views come from their release commits (``make release-1.0`` to ``release-1.3``; 1.4's stages run at
c947e2f). The table gives, for each file, the stage that writes it, what was checked on it and what was not checked.

.. list-table::
   :header-rows: 1
   :widths: 24 16 34 26

   * - File
     - Written by
     - Checked
     - Not checked
   * - ``crx_top.gds``, the layout merged with the nine SRAM layouts
     - GDS stage (``flow/gds.py``), copied unchanged
     - DRC and LVS of the sign-off run on this file; its digest with the dates zeroed (``5c855c8f...``) is in the
       release record, to compare with the next release
     - A top-level DRC with the block placed
   * - ``crx_top.lef``, the abstract
     - hand-off (``flow/handoff.tcl``), from the final database
     - Every pin shape with its pin shape and label in the GDS on the same layer, and all drawn metal inside the
       obstructions and pins (``scripts/lef_gds_check.py``: 181 pins, 475 pin shapes, no fault); pins equal to 1.1's
       in shape, layer, direction and use (``reference/release_1_1/``); the antenna figures differ from 1.1's on 85
       pins
     - A top-level route over the block
   * - ``crx_top_ss_100C_1v60.lib``, ``crx_top_tt_025C_1v80.lib``, ``crx_top_ff_n40C_1v95.lib``, the timing models
     - hand-off, one session a corner, from the func constraints without the driving-cell lines
     - The order of the corners on every clock-to-output arc (368 arcs over 92 output pins); the ss and ff models
       timed in a top-level wrapper against the block's own timing of each port group
       (``runs/release_1_5d/model_check.txt``)
     - The tt model in context; shift mode, which the models do not hold; setup and hold arcs between corners
   * - ``crx_top.v``, the final netlist
     - recovery stage's finish (``flow/eco_finish.tcl``)
     - Equivalence with the RTL and gate-level simulation of the bench in the sign-off run; the scan shift simulation
       through every chain and the four-state reset check (``make signoff``)
     - Simulation with timing from the SPEF
   * - ``crx_top.ss_100C_1v60.spef``, ``crx_top.tt_025C_1v80.spef``, ``crx_top.ff_n40C_1v95.spef``
     - recovery stage's finish, extraction with the kit's max, nominal and min rules
     - Used by the project's clock report, capture window, shift-skew and model checks, which stop on an unannotated
       net they measure
     - A comparison with the sign-off run's own extraction, from which sign-off times the block
   * - ``crx_top.func.sdc``, ``crx_top.shift.sdc``
     - hand-off, written from the flow's constraints with the port budgets resolved to the registers' mean clock
       arrival
     - Compared line by line with 1.1's written copies (``build/1_5/handoff/drop_in.txt``): the func file equal with
       the reference registers set aside, the shift file equal but for the listed ``scan_en`` lines; the source
       constraints (``constraints/``) are the ones sign-off reads in both modes
     - The written copies are not read by a timing run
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

Release 1.5
~~~~~~~~~~~

Release 1.5 is a new layout of new RTL, so the SoC takes all of 1.5's views together, the netlist, SPEF, timing
models, SDCs, capture skew report and scan chain description included, and keeps none of an earlier release's. What
stays is the drop-in contract with release 1.1, which the hand-off checks (``build/1_5/handoff/drop_in.txt``): the
outline, the pins and their order, the SRAM places and the supply pins are 1.1's, the abstract equals 1.1's pin for
pin and is checked against the 1.5 GDS, and the source and written constraints equal 1.1's but for ``scan_en``,
which shift mode times as an input of the scan clock with the scan ports' budget (see Scan).

``REVISION`` (0x0FC) reads ``0x00000105`` and ``ID`` reads ``0x43525801``. A driver that must work on every release
reads ``REVISION`` and takes an SLVERR response as a release from 1.0 to 1.3, where the address is unmapped.

The block carries 972 spare cells in 81 groups of the same twelve kinds, named ``spare_gNN_KIND``
(``runs/release_1_5d/spare_table.txt``). They are tied off and draw only leakage, they are in no scan chain, and their
flops have their clocks tied low. An SoC flow that checks for unclocked or unchained flops must exempt them by that
prefix. The netlist carries them, and an SoC equivalence check that compares the block's netlist must leave them out
as registers that nothing reads. Each open spare output has a met1 blockage in the DEF over one mcon landing, which
kept the router off it; a metal-only change removes the blockage of an output it uses.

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

The SoC balances its clocks to the block's clock pins using the insertion delays below, without derates, from the
project's clock report on the final database with its parasitics (``runs/release_1_5d/clock_report.txt``): min and
max are the report's arrivals without derates, and the mean is its mean with the late derate of 1.05 taken out,
which is the register mean of the model check (``runs/release_1_5d/model_check.txt``).

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - ss min / mean / max (ns)
     - ff min / mean / max (ns)
   * - ``clk_core``
     - 15,881
     - 2.896 / 3.163 / 3.282
     - 1.089 / 1.176 / 1.262
   * - ``clk_ctl``
     - 277
     - 3.104 / 3.123 / 3.177
     - 1.152 / 1.160 / 1.173
   * - ``rx_clk``
     - 489
     - 1.066 / 1.136 / 1.152
     - 0.391 / 0.435 / 0.443

With the derates, as the clock report gives them, the SRAM clock pins arrive 0.085 to 0.165 ns ahead of the
``clk_core`` register mean at ss and 0.044 to 0.078 ns ahead at ff, on every one of the ten pins of the nine macros
(estimates, see below), and ``clk_ctl``'s register mean is 0.043 ns ahead of ``clk_core``'s at ss and 0.016 ns at
ff, so the two pins must reach the block in step from the same PLL output.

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
the reset pins drive the internal resets directly. The 8 chains hold 16,629 flops and 8 lockup latches, 2,065 to
2,092 shift cycles each, and each starts and ends on ``clk_core`` flops. Chains 0 and 3 pass through ``rx_clk`` flops
and chains 6 and 7 through ``clk_ctl`` flops. Every link between clock domains in a chain has a lockup latch clocked
by the source domain, in both directions, so the chains tolerate skew between the three clock pins. The scan chain
description lists every element in shift order with its clock and edge.

The project's scan shift simulation of the routed netlist passes with ``clk_ctl`` 1 ns and ``rx_clk`` 3 ns behind
``clk_core`` and with any skew up to 19.8 ns in either direction, its largest case below half the scan period, and
fails at 20.2 ns, as it must. The SoC must keep the skew between the three clock pins within 10 ns in shift mode,
which leaves half of that margin. The project's shift-skew check times the chains of the routed block with the shift
constraints and ``clk_ctl``, ``rx_clk`` or both 10 ns early or late against ``clk_core``: the scan data pins after the
lockup latches keep at least 4.631 ns of setup and 8.691 ns of hold at ss, both with ``rx_clk`` 10 ns early
(``runs/release_1_5d/shift_skew.txt``), and every other scan path keeps the slack it has with the pins in step.

``scan_en`` is held through the shift and is timed as an input of the scan clock. Around every change of
``scan_en``, the assertion before the first shift edge as well as the deassertion after the last one, the SoC's
scan controller must keep it steady at the block's pin from the setup time before to the hold time after each
scan clock edge at each of the three clock pins. Falling edges count too, because the rx capture flops sample on
them. The figures are the shift-skew check's, with the pins in step and the shift constraints' derates and
uncertainty, rounded up to 0.1 ns (``runs/release_1_5d/shift_skew.txt`` at ss and ff,
``runs/release_1_5d/shift_skew_tt.txt`` at tt):

.. list-table::
   :header-rows: 1

   * - Edge at a clock pin
     - Setup before it, ss / tt / ff (ns)
     - Hold after it, ss / tt / ff (ns)
   * - Rising
     - 7.5 / 4.1 / 2.7
     - 0.5 / 0.4 / 0.3
   * - Falling
     - 4.6 / 2.7 / 1.7
     - none

The check measures 7.451, 4.076 and 2.646 ns before a rising edge (worst at the scan enable of
``u_rx_reset_sync.stage1``), 0.464, 0.351 and 0.284 ns after it, and 4.597, 2.618 and 1.661 ns before a falling edge
(worst at ``u_capture.fall_frame``), at ss, tt and ff. With the clock pins in step the rule leaves, at ss, 0.5 to
15.4 ns after each rising edge and up to 12.5 ns after each falling edge. For example, a controller that launches
``scan_en`` on the falling edge of its scan clock and reaches the pin within 12 ns keeps to the rule. Where the SoC
skews the clock pins, each pin's own edges count, so the skew narrows both windows.

The specification gives ``scan_en`` the scan ports' budget instead, 40% of the scan period outside the block from
its mean clock arrival, and the block misses it in two ways (sign-off, ``runs/release_1_5.rst``, fourth release
run). The five falling-edge rx capture flops need ``scan_en`` at the pin 4.6 ns ahead of the falling edge at ss,
where the budget lets it arrive 16 ns after the clock at a ``clk_core`` register at 3.321 ns, only 0.68 ns ahead of
the falling edge (``runs/release_1_5d/worst_paths.txt``). The flops that ``scan_en`` reaches are in all three clock
trees: at ss the earliest of them, an ``rx_clk`` capture flop, has its clock at 1.082 ns, 2.081 ns ahead of the
3.163 ns mean of the 16,629 registers on the port's paths, against a window of 1.2 ns, and 487 registers are outside
it. Until these are closed the SoC keeps to the rule above.

The functional inputs must be held while shifting, since the shift-mode constraints time them as static signals.

Timing at the boundary
----------------------

Port budgets are those of the specification: AXI ports have 45% of their clock's period outside the block, measured from
the block's mean clock arrival. The rx lanes are valid 2.5 ns either side of each rx_clk edge at the pins, and the scan
ports have 40% of the scan period. Inputs are assumed driven by ``sky130_fd_sc_hd__buf_4`` and outputs loaded with
20 fF. Every port has a buffer inside the block.

The timing models hold the functional mode only. In shift mode the SoC times the scan ports on the netlist. Timed in a
wrapper with the block's constraints, the ss and ff models agree with the block's own timing within 6 ps on every port
group (``runs/release_1_5d/model_check.txt``; the method is in ``runs/model_check.rst``), with two exceptions that no
model can carry, so the SoC must allow for them:

* The block's output budgets count from a register inside the block whose clock shares the tree with the launching
  register. The block's own output slacks therefore include a clock reconvergence credit of up to 0.311 ns (``irq``
  at ss: setup 11.764 against 11.454 ns, hold 1.865 against 1.554 ns) that no SoC register earns. The model has no
  such credit and gives the figure the SoC will see.
* The reset pins are bounded by 13.333 ns with the clock latency ignored. The model's reset arcs net the capture
  register's clock insertion off: 3.150 ns at ss and 1.161 ns at ff for ``rst_core_n`` and ``rst_ctl_n``, whose
  synchronizers are on ``clk_ctl``, and 1.139 and 0.437 ns for ``rst_rx_n`` on ``rx_clk`` (the clock report's
  per-sink arrivals without derates), so the same bound on the model is about that much looser. The model check
  shows it for ``rst_rx_n``: 5.713 ns of slack on the model against 4.673 ns in the block at ss, 1.040 ns looser.
  To hold the block's bound at the top, time the reset pins on the netlist and SPEF, or add the insertion to the
  bound. The resets are synchronized inside the block, so the bound only limits their latency.

Estimates
---------

These figures rest on models that are not sign-off quality, and are estimates:

* Every path into or out of an SRAM is timed on the kit's typical-only SRAM view, at ss and ff alike, with a 10% derate
  on the macro in place of a corner view. The worst SRAM read and write slacks are in
  ``runs/release_1_5d/sram_paths.txt`` (read setup 4.247 ns at ss, write hold 0.260 ns at ff), and the block's setup
  and hold figures hold for these paths only as estimates.
* The SRAM clock pins' arrivals above take the pins' load from the same views.
* Power (99.34 mW at the workload, tt) uses the SRAMs' typical view and the specification's 6 mW for each SRAM.
* Static IR drop (0.285% on ``VDD`` and 0.269% on ``VSS``) is computed at that power, with the grid fed at the strap
  ends only.
