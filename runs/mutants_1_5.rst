Mutant survivors of release 1.5
===============================

The release run's mutant check caught 25 of 30 mutants drawn over all modules, against a bar of 26, and 15 of 20
in control logic, against 14. We read each of the ten survivors in the RTL and asked what a port could see of it.
One of them, the rx reset's test-mode release, is now caught by the ``shift`` run. The other nine change nothing
that a run within the block's operating conditions can reach, as given below, so they stay survivors.

Test-mode rx reset (18)
-----------------------

Mutant 18 holds ``u_rx_reset_sync.test_release`` at 0. With ``test_mode`` high the sample interface then stays in
reset whatever ``rst_rx_n`` does. No run released ``rst_rx_n`` in test mode and then looked at the rx side, so the
mutant passed every run.

*Interface*, Resets, says that in ``test_mode`` the pins drive the internal resets directly, and that an rx reset
counts once in ``RX_SAMPLES_LOST`` when the core sees it begin. After its own checks the ``shift`` run now stays in
test mode with the scan clock on the three clock pins, pulses ``rst_rx_n`` alone twice for four cycles, and reads
``RX_SAMPLES_LOST`` 24 cycles after each release. It must step by one each time. The second pulse is counted only if
the first reset ended. Under the mutant the rx reset never ends, no new one begins, and the counter stays at 0::

  BENCH FAIL at 18.181 us: RX_SAMPLES_LOST after rx reset pulse 1 in test mode (0d8) reads 00000000, expected 00000001
  BENCH FAIL at 19.581 us: RX_SAMPLES_LOST after rx reset pulse 2 in test mode (0d8) reads 00000000, expected 00000002

The run takes 3.3 us more simulated time, about 0.01 s of wall time.

Survivors left
--------------

=======  ====================================  ================================================================
Mutant   Change                                Why no run sees it
=======  ====================================  ================================================================
8        bit 30 of ``FRAMES_ABORTED``'s adder  The counter must pass 2^30 aborts first.
         input stuck at 0
9        slot 3's sample term inverted where   The window count's running flag falls at the slot's next cycle
         capture ending stops the window       without a sample, in place of its next sample. Capture rises again
         count                                 only on a found pulse, which restarts the count (running, position
                                               and index), because the scheduler raises ``slot_capture`` only in
                                               the cycle after found. Equivalent under the scheduler's rules.
10       ``u_stf2``'s gain not reset by the    A core reset turns the slot off, and its next search begins with an
         core reset                            arming edge, which loads the start gain. The sample of the arming
                                               cycle takes the start gain directly, so the gain held before is
                                               never used. Equivalent.
22       bit 2 of the read pointer inverted    This moves the sample FIFO's full flag, which matters only with nine
         as the write side sees it             or more samples waiting. Only a clk_core stop while samples arrive
                                               fills the FIFO. That is outside the operating conditions
                                               (*Specification*, Clocks, resets and modes), and it fails the filter
                                               bank's own assertion on the unmutated design (probe pll-hold).
90       the stale flag set at an arming edge  The search then starts its count of 80 samples one sample later. That
         with a sample held or arriving        moves the latest arming at which a frame is still found by one sample.
                                               *Signal processing* gives that bound only as about 240 samples ahead
                                               of the sign change, so no test from it tells the two apart.
                                               ``rearm_hold`` arms in such cycles, and its frames come much later.
91       ``u_stf3``'s reference not raised in  The reference keeps the projection of the locking decision. By then
         LOCK                                  32 decisions have passed on full windows, so the projection is near
                                               its largest. ``sign_change`` (10 dB, 40 kHz) and ``sensitivity``
                                               (9 dB) pass under it. Only an STF whose level rises after the lock
                                               would show it, and the specification describes no such frame.
95       slot 0's overrun never raised         A symbol must wait for the slot's next window end, about 9,000
                                               cycles, while the scheduler takes each one within about 2,400
                                               (2,435 at most in the release run's bench). The probe of
                                               *Control-draw survivors*, on an earlier release, counted no
                                               overrun in any run.
100      ``u_stf1``'s lapse count stepped in   Every way into LOCK after arming passes the lock entry, which clears
         the arming cycle                      the count. Equivalent.
105      the converter's interpolate flag      The inverted value feeds the flag's own hold path too, so it reads
         inverted                              as the original at steps 1 and 5, the only steps that use it.
                                               Equivalent, as mutant 101 of the earlier draw.
=======  ====================================  ================================================================

The sign-off's proof cuts each instance off from its neighbours, so it cannot use the scheduler's rules for 9 or
the arming sequence for 10 and 100, and it ends without a verdict on those three.

Results
-------

==========================================  ===========================  ===========================
Figure                                      Release run                  This bench
==========================================  ===========================  ===========================
Mutants over all modules                    25 of 30 (bar 26)            26 of 30 (mutant 18 caught)
Mutants in control logic                    15 of 20 (bar 14)            15 of 20
``shift`` run, mutant 18                    BENCH PASS                   BENCH FAIL, 2 errors
``shift`` run, no mutant                    BENCH PASS, ends at 17 us    BENCH PASS, ends at 20 us
==========================================  ===========================  ===========================

The figures of this bench come from a build of the release's mutant netlist with the sign-off's simulator options.

Sign-off run
------------

The sign-off command ran lock, design, bench, coverage and mutants on commit 5f95f51 at 4 threads, on a machine
shared with other runs. Bench and coverage passed::

  PASS  bench        17 of 17 items passed, 1985 s
          note: the runs took 48 s in all; over 40 s makes gatesim and mutants slow
  PASS  coverage     3 of 3 items passed, 2005 s

The mutant check caught mutant 18 in ``test=shift`` and reached both bars. Its only failed item is the pending row
for the mutants, which must now be removed from the pending list::

  FAIL  mutants      2 of 3 items passed, 3358 s
          fail pending/*: nothing fails under the pending row crx_top_1_5:mutants: remove the row
  all:     86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
  control: 75 % (at least 70), 15 of 20 caught (1 others proved equivalent)

The survivors it lists are 8, 9, 10 and 22 over all modules and 90, 91, 95, 100 and 105 in control logic, as above.

The ``shift`` run ended at 19.8 us in 0.006 s of wall time (0.023 s in the release run, which had more load beside
it), so the added phase costs nothing that the machine's load does not hide.
