scan_en in shift mode, release 1.5
==================================

The locked limits budget ``scan_en`` with ``scan_in`` and ``scan_out`` in shift mode: an input of ``scan_clk`` with
0 to 40% of the 40 ns period outside the block, counted from the registers' mean clock arrival, setup and hold.
The shift constraints bounded it instead by 13.333 ns with clock latency ignored and cut its hold check, since as
a clocked input it fails twice. It now has the scan ports' input delays. This record measures both misses on
release 1.5's first routed layout and gives the rule that the SoC's scan controller follows meanwhile. Neither
miss can be closed by a better ``scan_en`` tree.

Setup at the falling-edge rx capture flops
------------------------------------------

The five capture flops on ``rx_data`` and ``rx_frame`` that sample on the falling edge (``u_capture.fall_data[0]``
to ``[3]`` and ``u_capture.fall_frame``) take ``scan_en`` half a period after the rising edge that launches it. The
budget puts ``scan_en`` at the pin 16 ns after the clk_core register mean, 20.07 ns after the edge at ss, and the
flops want it at 20.37 ns, since the rx tree is 3 ns shorter than clk_core's. That leaves 0.3 ns from the pin in
the southeast corner to flops at the middle of the west edge, about 4 mm apart. No buffered wire crosses that in
0.3 ns at ss, where the present tree takes 5.15 ns::

  20.0651 ^ input external delay
  20.0958 ^ scan_en (in)
  20.5005 ^ scan_enable_buffer_3_0/X (sky130_fd_sc_hd__buf_6)
  21.2451 ^ load_slew11788/X (sky130_fd_sc_hd__clkbuf_8)
  ...
  25.2421 ^ u_capture.fall_data[3]$_DFF_N_/SCE (sky130_fd_sc_hd__sdfxtp_1)
  20.3741   data required time          -4.868   slack (VIOLATED)

Port skew
---------

Sign-off holds the registers on a port's paths within 3% of the period (1.2 ns) of their mean clock arrival.
``scan_en`` reaches every scan flop and every clock gate's test enable, in all three trees, and the rx_clk tree is
2.8 ns shorter than clk_core's at ss::

  fail port_skew/shift/ss_100C_1v60/scan_clk: 2.7849 ns (at most 1.2), u_capture.rise_data[0]$_DFF_P_/CLK at
       1.087, mean 3.872; 487 of 16525 port registers over

The 487 are about as many as the rx_clk tree holds (482 sinks). Meeting the window would take an rx tree about
2.8 ns longer in shift mode, while in func mode the rx capture flops must stay close to the lanes' pin timing.

Results
-------

1.5 is the routed layout of the recovery stage in ``build/1_5`` (its DEF's digest starts 09597b49), with the
current RTL and constraints. 1.3's flow is release 1.3 rebuilt from 91382b8 at 3 threads, the flow of 1.4's
layout but not the signed-off layout itself. Sign-off ran ``--only sdc,constrained,exceptions,slack,clocks``
(and crossings on 1.5) on each with its own extraction.

================================ =========== =================================== ===================================
Sign-off item (shift mode)       Limit       1.5                                 1.3's flow
================================ =========== =================================== ===================================
setup, ss_100C_1v60              0 ns        -4.868 ns, 5 endpoints, 23.83 in    -6.978 ns, 5 endpoints, 34.72 in
                                             all                                 all
setup, tt_025C_1v80              0 ns        -1.063 ns, 5 endpoints              -2.153 ns, 5 endpoints
setup, ff_n40C_1v95              0 ns        met                                 met
hold, every corner               0 ns        met                                 met
port skew, ss_100C_1v60          1.2 ns      2.785 ns, 487 registers over        2.133 ns, 487 registers over
port skew, tt_025C_1v80          1.2 ns      1.555 ns, 487 registers over        1.209 ns, 5 registers over
port skew, ff_n40C_1v95          1.2 ns      met                                 met
sdc, constrained, exceptions     -           PASS                                PASS
================================ =========== =================================== ===================================

Every miss is at the five falling-edge capture flops or in the port-skew window. With the old constraints neither
was counted: the 13.333 ns bound held the setup paths and the port-skew window left ``scan_en`` out.

What the SoC must do
--------------------

``make shift-skew`` now also times ``scan_en`` with the clock pins in step, launched with no delay at each edge of
the scan clock, and tables how long before each edge it must settle at its pin and how long after it must stay.
On the 1.5 layout (``CHECK_DB`` and ``CHECK_SPEF`` naming it)::

  corner         before_rise after_rise before_fall after_fall
  ss_100C_1v60         7.379      2.166       4.628     -2.686
  ff_n40C_1v95         2.699      0.842       1.756     -0.867

The worst endpoints are a clock gate's test enable (``u_stf3.u_line_gate.u_cell/SCE``) before a rising edge,
``u_chan_fft.store1_q[1][5]`` after it, on a leaf 1.74 ns from the pin under a clk_core tree of 4.1 ns, and
``u_capture.fall_data[3]`` before a falling edge. The check covers ss and ff only, so the tt figures in
*Integration* (4.014, 1.230 and 2.685 ns) come from the same measurement run once by hand at tt.

The same change makes the check trace each lockup latch to its scan data pin through the buffers that repair put
between them on 1.5's layout. Until now it took the latch's direct loads, and on that layout it stopped with "no
max path to the scan endpoints", with the old constraints as well as the new.

*Integration* (Scan) turns these into the scan controller's rule, rounded up to 0.1 ns.

Not checked
-----------

The figures are from the first 1.5 layout and will move with the next one. The rule in *Integration* was not
simulated with timing: the scan shift simulation runs without delays and sets ``scan_en`` a full period ahead.
Capture cycles, where ``scan_en`` falls and rises between two edges, are not simulated at all.
