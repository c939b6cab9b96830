Probe pll-hold: clk_core stopped while samples arrive
=====================================================

Why
---

Mutant 21 of the sign-off draw (run full5) inverts bit 2 of the sample FIFO's read pointer as the write side sees it.
That moves the FIFO's full flag, which matters only once the FIFO holds nine samples or more. With clk_core running the
core empties the FIFO within a sample, so only a clk_core stop while rx_clk delivers samples can fill it. The probe asks
whether a bench run could do that, and what the block does then, since the specification did not say.

What was run
------------

A copy of the bench, not committed, since it reaches inside the design, which the bench may not. In the ``rx_align``
run, ahead of the first preamble, it held clk_core and clk_ctl low for 2.5 us eight times with rx_clk running, starting
at sample counts 0, 2, ... 14 modulo 16, and read ``RX_SAMPLES_LOST`` around each hold. Monitors counted the FIFO's
refused writes and the filter bank's pass requests that met one still pending (the condition of its assertion "a pass
must end before the one after it is due"). The bench was built with the sign-off command's simulator options from the
frozen RTL of 7450a2b (checkout b82384e), run once with assertions and once without, and built again against the mutant
netlist of run full5, run without a mutant and with mutant 21.

Results
-------

=========================== ===================================================================================
build                       result
=========================== ===================================================================================
RTL, assertions on          the filter bank's pass assertion fails at 7.12 us, as the first hold ends
RTL, assertions off         each hold: 24 samples started on the lanes, 10 writes refused, 2 counted in
                            ``RX_SAMPLES_LOST``. 15 pass requests met a pending one over the eight holds (1 or 2
                            each), with no output clash. All three frames of the case then decoded equal to the model,
                            and a 20 us rx_clk stop inside a frame lost nothing
mutant netlist, no mutant   2 counted a hold, frames as above
mutant netlist, mutant 21   3 counted a hold
=========================== ===================================================================================

Each run also reported one error of the probe's own making: its holds moved the frame-lane breaks that follow past the
point the run allows for them.

Findings
--------

1. The block needs the PLL clocks to run while samples arrive. Stopped otherwise, the FIFO keeps what it can hold, the
   core then reads the held samples in consecutive cycles, and the filter bank drops one or two passes (its output for
   those blocks is not defined), then runs on. ``RX_SAMPLES_LOST`` follows the lost samples through a toggle, so while
   clk_core stands it counts only their parity: 2 counted where 10 were lost. The specification and the integration
   notes now state the rule and the sequence for stopping the clocks (``rst_rx_n`` held low across the stop). The RTL
   is unchanged. This is listed as a weakness in the design review (P-1).
2. Mutant 21 changes the count (3 against 2), so a test of this case would catch it, but the same test fails the
   unmutated design on the filter bank's assertion. The case is outside the block's operating conditions and the
   mutant stays a survivor.

The stop sequence in the bench
------------------------------

The bench's ``rx_reset`` run now holds the PLL clocks for 5 us inside its rx reset, 2 us after ``rst_rx_n`` fell and
with rx_clk running. It passes on the frozen RTL: ``RX_SAMPLES_LOST`` grows by one, the open packet closes with status 3,
and the four frames after the reset decode intact. As a bad input, the same run with the hold moved ahead of the
reset, ending 2 us before ``rst_rx_n`` falls, failed on the filter bank's pass assertion at 1,164.9 us.
