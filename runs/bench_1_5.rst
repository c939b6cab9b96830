Bench runs of release 1.5
=========================

Release 1.5 mends four defects of release 1.4, and the testbench now has a run for each of them. We wrote the runs
from the specification and the defect descriptions, made each case in the generator, and ran them on 1.4's RTL
(c947e2f, with M-1's assertion patched in and REVISION at 0x105 so that the earlier checks apply) and on the RTL
in the tree.

The sign-off takes at most twelve bench runs (``bench/runs: 17 runs (at most 12)`` when the five were listed on
their own), so four of the new runs follow one of the twelve in the same simulation. Such a run holds every
reset pin low for eight clk_ctl cycles, starts the sample source and the stream sink afresh and then loads its own
case. Each new run can still be given alone with ``+test=NAME``, and ``design_1_5.json`` keeps its twelve entries.
sign_change follows none, because release 1.4 passes it (below), and it runs only when given alone.

====================  ==============  =====================================================================
Run                   Follows         Stimulus and check
====================  ==============  =====================================================================
``frame_number``      ``disable``     12 short MCS3 frames on four slots. After each packet's last beat an
                                      abort or a disable reaches the core 8, 20, 40, 70, 100 or 160 clk_core
                                      cycles later, and SLOT_STATUS read 2,000 cycles after that must show
                                      two steps of the frame number (frame end and command)
``quiet_slot``        ``rx_align``    slots move from the even bins to bins 7, 1, 5 and 3; onsets on bins 7
                                      and 5 at sample 24,421 and on bin 3 at 24,535, slot 1's MCS0 frame at
                                      25,586. Four packets with status 0 and no header error
``sign_change``       (none)          two MCS0 frames at 300 LSB, +-40 kHz and 10 dB in the slot's band,
                                      both decoded
``late_search``       ``rx_reset``    slot 3 enabled at sample 598 of an MCS2 55-octet frame. No packet of
                                      that frame or the PSDU sent, no header error, the next frame intact
``rearm_hold``        ``registers``   a header error and two aborts that re-arm slot 3 while its detector
                                      holds a sample, the aborts in a cycle with one of the slot's samples.
                                      Aborted packets close with status 1, the last frame arrives
====================  ==============  =====================================================================

Finding the stimulus
--------------------

quiet_slot places the frames at the sample numbers of the defect description. With the generator's own
phases and carrier offsets, release 1.4 decoded all four frames on the first draw, so we drew 16 seed pairs
(7000 + k, 12000 + k). Pairs 1 and 7 lose slot 1's frame with a header error, as described, and pair 5 counts a
header error without a loss. The case takes pair 1.

late_search first put the frame at a random offset of up to 20 kHz. Release 1.4 then counted a header error for
the frame at every enable from frame sample 590 to 600 and ignored it from 601 on, over 24 seeds. At -20 kHz, one
seed pair of three (7402, 12402) gives the described fault, a packet under the right header ``c5320037`` with
wrong octets and status 0. The case takes that pair.

rearm_hold needs three things at once, none of which the bench can see: the detector must finish its search
with a sample waiting, the abort must re-arm it in a cycle with one of the slot's samples, and clk_ctl must have
the phase that puts the abort on that cycle. We probed the detector's ``in_valid``, ``arm``, ``held_valid`` and
``found`` in a scratch copy of the bench that reaches inside the design, moved the frames until each finished
its search holding a sample (the second frame by 36 samples, the third by 29), and chose the abort times from the
slot's samples after each header beat. An abort reaches the detector seven clk_core cycles after the clk_ctl edge
that follows the call, so only every other sample can be hit. The chosen aborts come 177 and 53 clk_core cycles
after the header beats. Because rx_clk and clk_ctl keep no fixed phase, the run starts its samples only after an
rx_clk edge that comes exactly 10 ns after a clk_ctl edge, so that it behaves the same alone and after
``registers``.

The re-arm after a header error could not be put on one of the slot's samples. Over about 100 placements of the
frame, with one to four slots enabled and with a frame on another slot beside it, the re-arm came 6 to 55
clk_core cycles after one of the slot's samples and never on one. The header error still re-arms the detector
while it holds a sample.

sign_change did not lose a frame on release 1.4 at all:

===========================================  ======  ====
Draws of the case (two frames each)          Frames  Lost
===========================================  ======  ====
bin 1, 10 dB, seeds 7100 to 7387             576     0
bins 0, 3, 4 and 7, 10 dB, 20 draws each     160     0
bin 1, 8 dB                                  60      0
bin 1, 7 dB                                  100     0
===========================================  ======  ====

One draw on bin 4 counted a header error from noise, with both frames decoded. In two frames that we probed the
short correlation stayed negative for 16 decisions at the STF's sign change, far from the three or fewer that
send the detector on to the LTF. The case keeps the generator's own seeds.

Results
-------

Each run alone, compiled two-state, one thread each, four at a time on the loaded machine:

================  ====================================================  ==================  =========
Run               Release 1.4                                           RTL 2a506ff         Wall time
================  ====================================================  ==================  =========
frame_number      10 of 12 commands step once (delays 8 to 101),        BENCH PASS          3.7 s
                  both 160-cycle commands step twice
quiet_slot        ``expected frame 7 on TID 1 never arrived intact``,   BENCH PASS          3.9 s
                  ``FRAMES_HCS_ERROR (0c4) reads 00000001``
sign_change       BENCH PASS                                            BENCH PASS          3.0 s
late_search       ``packet of 15 beats does not match expected frame    BENCH PASS (frame   3.3 s
                  0 (header c5320037, expected header c5320037)``       not delivered)
rearm_hold        ``Assertion failed in crx_tb.dut.u_stf3`` at          BENCH PASS          4.5 s
                  2,498.998 us, the first abort
================  ====================================================  ==================  =========

On 1.4 the twelve earlier runs pass their own part: workload, mcs, core_reset, ctl_reset, tready, shift and
sensitivity end in BENCH PASS, and disable, rx_align, rx_reset, binpower and registers print their passing lines
before the new run starts, which then fails as in the table. binpower ran with sign_change behind it in these
runs and in the sign-off run below, and passed both parts on both releases.

Through the sign-off on the tree at 2a506ff's RTL (``make sources-1.5``, then ``signoff run
signoff/crx_top_1_5.toml --only lock,design,bench -j 4``):

.. code-block:: text

   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        17 of 17 items passed, 735 s
           note: the runs took 75 s in all; over 40 s makes gatesim and mutants slow
   figures: bench_symbol_cycles=2435

=========================  =========
Run                        Wall time
=========================  =========
workload                   5.4 s
mcs                        6.1 s
rx_reset, late_search      8.9 s
core_reset                 5.1 s
ctl_reset                  5.2 s
rx_align, quiet_slot       8.4 s
tready                     5.0 s
disable, frame_number      10.5 s
binpower, sign_change      5.9 s
registers, rearm_hold      9.5 s
shift                      0.0 s
sensitivity                6.7 s
=========================  =========

The machine was loaded by other jobs (load average 7 to 8 on 15 cores), so these times are about three times
those of release 1.4's record. The new runs add 22.4 ms of simulated air to the twelve runs' 39.6 ms, 18.6 ms
with sign_change left out.

On 2a506ff the probe counted one coincidence of an abort with a held sample and one of the slot's samples,
at the first abort. The mended detector finishes the third frame's search with nothing waiting, so the second
abort re-arms a detector without a held sample.

The abort-delay patch still applies, with an offset of 34 lines. The generator writes the twelve earlier cases
byte for byte.

Not checked
-----------

- sign_change passes on 1.4, so it does not show the defect of the sign change at 10 dB. It checks that the
  detector keeps its 10 dB figure.
- rearm_hold is timed by a probe of 1.4. A change to the detector, the channel converter or the sample FIFO can
  move the held sample or the slot's samples, and the run then passes without the coincidence. The bench cannot
  see it, so the run cannot fail on its absence. The probe must be run again after such a change.
- The re-arm after a header error is exercised with a held sample but not on one of the slot's samples.
- late_search accepts a missed frame. It fails on a header error, which 1.4 counts with most seeds, so it also
  fails if a mended detector times a late search from the LTF and the header check catches it.
- The new runs follow four of the twelve, so those four take longer, and the sign-off names a failure after the
  first run of the pair. The sign-off notes the runs' 75 s against its 40 s, and coverage and mutants, which
  repeat the runs, were not run, so the CI's 20-minute budget is not checked.
