Placement, first run
====================

``make place`` at commit 8975697 (ACS_COUNT 8, 8 threads). Floorplan from the synthesized area: die 3,047.96 x
2,040.00 um, core 3,027.72 x 2,018.24 um, nine SRAMs from the plan's table, 51,435 taps, supply pins at the met5
strap ends on the west and east edges only. 11,913 flops swapped for scan flops, and eight chains of 1,489 and 1,490 flops,
each starting and ending on a clk_core flop, with 8 lockup latches and a 605-buffer scan_en tree. Utilization after
detailed placement: 49%.

Timing at ss_100C_1v60 with ideal clocks, scan flops, 5% derates and uncertainty:

========== ========= ======== =========
clock      setup WNS TNS      hold WNS
========== ========= ======== =========
clk_core   +0.571    0        +0.623
clk_ctl    +4.421    0        +0.707
rx_clk     0.000     0        +0.711
========== ========= ======== =========

Worst clk_core paths::

  u_ddc.operand_a1[0] -> u_ddc.product1[29]          +0.571  (16 x 16 product, full-adder chain)
  u_eq.pilot_sum_im[0] -> u_eq.pilot_sum_im[18]      +0.587  (pilot accumulator, ripple carry)
  u_stf3.step[2] -> u_stf3.short_q[18]               +0.613
  u_frame_out.u_fifo.entry_keep[2] -> m_axis_tkeep[2] +0.623 (45% output budget)

The rx_clk figure of 0.000 is a lockup latch borrowing time behind a falling-edge capture flop. The worst flop path
there is rx_data to its capture flop at +1.312 ns. The worst clk_ctl path is a lockup latch into a scan input.

Placed timing is within the 5% target (clk_core no worse than -0.67 ns) at the first run, so no RTL change was made
for timing. The scan flops cost each path about 0.2 ns of setup against the plain flops of synthesis.
