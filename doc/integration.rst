Integration notes
=================

These notes are for the SoC team that places ``crx_top`` at the top level. Ports, registers and the packet format are in
*Interface*, and the plan, floorplan and clocking in *Specification*.

Hand-off views
--------------

``make handoff`` builds the views into ``build/handoff/``: the GDS (merged with the SRAMs' layouts), the block's LEF,
Liberty timing models at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 (each written in a session of its own, from the
constraints without the driving-cell lines), the final netlist, SPEF at each corner, and the SDC of each mode. The
build then holds the three timing views to the order of their corners: every clock-to-output arc must be longest in
the slow view and shortest in the fast one, so that a fast view carrying another corner's delays, which would hide
hold misses at the top, stops the build (``runs/handoff_views.rst``). The
capture-window table of the routed block (``runs/capture_window.txt``) is the per-lane capture skew report.

Physical
--------

The block is a 3:2 rectangle whose size follows the synthesized area (see the run records for the figures of each
run). Signals use met1 to met4 only, so the top level may route met5 over the block away from the block's own met5
straps. The supply pins are the met5 strap ends on the west and east edges, where the top-level
grid must join them. The SRAMs use ``vccd1`` and ``vssd1``, tied to the block's VDD and VSS inside the block.

The rx pins sit at the middle of the west edge, 10 um apart with ``rx_clk`` in the centre, facing the pad ring. AXI4-Stream,
AXI4-Lite and ``irq`` are on the north edge, east part. Clocks, resets, test and scan pins are at the southeast corner,
next to the SoC's clock unit.

Clocks and resets
-----------------

``clk_ctl`` must be exactly half of ``clk_core`` from the same PLL, with its rising edges on every other ``clk_core``
rising edge, because paths between the two are timed as single core cycles. ``rx_clk`` is asynchronous and may stop.
The block needs no clock during an rx reset.

The PLL clocks must also run whenever ``rx_clk`` delivers samples. To stop them while the transceiver keeps clocking,
hold ``rst_rx_n`` low from at least 1 us before the stop until after they run again: the sample FIFO's write side is
then held, one rx reset is counted in ``RX_SAMPLES_LOST``, and frames in progress close with status 3. The bench's
``rx_reset`` run stops them for 5 us inside an rx reset in mid-traffic and checks that nothing more is lost and that the
frames after it decode intact. Stopped without it,
the FIFO fills, the filter bank receives the held samples back to back when the clocks return and drops one or two of
its passes, and ``RX_SAMPLES_LOST`` counts only some of the samples lost (``runs/pll_hold_probe.rst``).

The PLL clocks must run while ``rst_core_n`` and ``rst_ctl_n`` are low, because both resets act on clock edges. The
core reset takes effect about three ``clk_ctl`` cycles after ``rst_core_n`` falls, once any register access to a
core-backed address has finished. A core reset cuts a packet in flight on AXI4-Stream: ``m_axis_tvalid`` falls on a clock
edge with no closing beat, and the next beat on each TID after the reset is a header. Consumers must drop a partial packet
when they see the core reset, or when a header arrives on a TID whose packet is open.

Scan
----

In shift mode (``test_mode`` 1) the SoC puts the tester's 40 ns clock on ``clk_core``, ``clk_ctl`` and ``rx_clk``, and
the reset pins drive the internal resets directly. Each of the 8 chains starts and ends on ``clk_core`` flops. Every link
between clock domains in a chain has a lockup latch clocked by the source domain, in both directions, so the chains
tolerate skew between the three clock pins. The project's scan shift simulation passes with ``clk_ctl`` 1 ns and
``rx_clk`` 3 ns behind ``clk_core`` and with any skew up to 19.8 ns (half the scan period) in either direction. The SoC
must keep the skew between the three pins within 10 ns in shift mode, which leaves half of that margin. The project's
shift-skew check times the chains of the routed block with the shift constraints and ``clk_ctl``, ``rx_clk`` or both
10 ns early or late against ``clk_core``: the scan data pins after the lockup latches keep at least 6.3 ns of setup and
10.1 ns of hold (``runs/shift_skew.txt``), and every other scan path keeps the slack it has with the pins in step.

``scan_en`` must be set at least one scan period before the first shift edge and held through the shift, and the
functional inputs must be held while shifting: the shift-mode constraints time them as static signals.

Timing at the boundary
----------------------

Port budgets are those of the specification: AXI ports have 45% of their clock's period outside the block, measured from
the block's mean clock arrival. The rx lanes are valid 2.5 ns either side of each rx_clk edge at the pins, and the scan
ports have 40% of the scan period. Inputs are assumed driven by ``sky130_fd_sc_hd__buf_4`` and outputs loaded with
20 fF. Every port has a buffer inside the block.
