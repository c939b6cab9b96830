Sign-off timing excerpt
=======================

The worst paths of the whole sign-off run full10 (working checkout at commit b2569b4, on the layout of the frozen RTL
7450a2b that the flow of 5ea2b51 builds, the same database as full9 and release-3), taken from the sign-off command's
own reports by ``make worst-paths`` (``runs/worst_paths.txt``, which also lists each path's largest steps). Launch
is the launch clock's arrival at the startpoint's clock pin, capture the capture clock's arrival at the endpoint's
clock pin less the edge time, all in ns. The same table came out of release-3's reports.

Setup at ss_100C_1v60 and hold at ff_n40C_1v95, mode func:

===== ====== ======================================== ====================================== ====== =======
Check Slack  Startpoint                               Endpoint                               Launch Capture
===== ====== ======================================== ====================================== ====== =======
setup 0.000  u_capture.fall_frame (rx_clk fall)       scan_lockup_0_1 (latch, rx_clk)        18.544 0.879
setup 0.634  u_ddc.operand_b[1]                       u_ddc.product1[31]                     3.538  3.117
setup 0.650  u_ddc.operand_b[1]                       u_ddc.product1[30]                     3.538  3.117
hold  0.059  u_ddc.g_state[2].state_history0[10]      u_ddc.operand_a1[1] (SCD)              1.175  1.387
hold  0.059  port s_axil_wstrb[1]                     u_csr.access_strobe[1]                 port   1.320
hold  0.063  u_ddc.g_state[2].state_history0[30]      u_chan_fft.slot_value[0][2] (SCD)      1.177  1.387
===== ====== ======================================== ====================================== ====== =======

* The lockup latch after the rx chain's falling-edge capture flop is transparent in its clock's low phase and borrows
  1.648 ns, so its slack is 0 by definition; the flop after it has the time. Every flop-to-flop path has positive
  slack.
* The converter's product register ends the block's longest logic: a multiplier whose full-adder cells take 1.06 to
  1.14 ns each, with 0.63 ns left.
* The two scan links are a flop's output wired straight to the next flop's scan input, where the capturing flop's
  clock comes 0.21 ns after the launching one's. Hold repair left them 59 and 63 ps.
* ``s_axil_wstrb[1]`` has a minimum input delay of 0 from the reference register's clock (1.189 ns after the edge) and
  passes only the port buffer and one gate before a register whose clock arrives at 1.320 ns.

Mode shift:

===== ====== ======================================== ====================================== ====== =======
Check Slack  Startpoint                               Endpoint                               Launch Capture
===== ====== ======================================== ====================================== ====== =======
setup 0.000  u_capture.fall_frame (scan_clk fall)     scan_lockup_0_1 (latch)                21.183 0.879
setup 2.647  port scan_en                             u_stf1.u_detect_gate (clock gate)      port   max delay
setup 2.649  port scan_en                             u_stf0.u_detect_gate (clock gate)      port   max delay
hold  0.059  u_ddc.g_state[2].state_history0[10]      u_ddc.operand_a1[1] (SCD)              1.175  1.387
hold  0.063  u_ddc.g_state[2].state_history0[30]      u_chan_fft.slot_value[0][2] (SCD)      1.177  1.387
hold  0.064  u_ddc.g_state[1].state_history0[18]      u_chan_fft.slot_value[0][6] (SCD)      1.175  1.387
===== ====== ======================================== ====================================== ====== =======

* The same lockup latch borrows 1.348 ns in shift.
* ``scan_en`` reaches the clock gates' test enables through its buffer tree across the die in 10.18 ns against the
  13.333 ns bound of the shift constraints. Three buffers of the tree take 0.97, 0.84 and 0.82 ns.
* The hold paths are the same scan links as in func mode.

SRAM paths
----------

Every path into or out of an SRAM is timed on the kit's typical-only SRAM view with the constraints' 10% derate on the
macro, at every corner, so these figures are estimates. Worst over the nine macros in func mode (``make sram-paths``,
``runs/sram_paths.txt``, on the same database with its extracted parasitics):

============== ========== ========= =========== ==========
Corner         Read setup Read hold Write setup Write hold
============== ========== ========= =========== ==========
ss_100C_1v60   4.424      6.691     5.684       0.577
tt_025C_1v80   5.140      6.751     9.244       0.321
ff_n40C_1v95   5.434      6.793     10.632      0.219
============== ========== ========= =========== ==========

Read data changes after the falling edge, so a read has half a cycle: the worst, ``u_symbuf.u_bank0`` ``dout0[9]``
to its capture register, keeps 4.42 ns at ss. Write hold is lowest where a register drives a data input directly
(``u_symbuf.hold_data[31]`` to ``din0[31]``), 0.22 ns at ff. In shift mode every read keeps at least 17.8 ns of setup
and the write hold figures are the same as in func mode.
