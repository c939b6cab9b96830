Probe arm-gain
==============

Reading mutant 10 (u_stf2's gain left uncleared by the core reset) raised the question of which samples a detector
scales with a stale gain (design review M-1). The probe ran the twelve bench runs in the simulator on a scratch copy of
the frozen RTL (7450a2b) whose detector prints each arming cycle and each sample it receives. Nothing of the copy was
committed.

============= ======== ====================
Run           Armings  Sample in that cycle
============= ======== ====================
workload      12       0
mcs           11       0
rx_reset      12       0
core_reset    15       0
ctl_reset     11       0
rx_align      5        0
tready        12       0
disable       6        0
binpower      0        0
registers     5        0
shift         0        0
sensitivity   13       0
============= ======== ====================

Every run ended in BENCH PASS. After a core reset, a slot's first sample came 217 to 280 cycles after its arming. On
a re-arm after a frame's last symbol, the slot's last sample came 2 cycles before the arming and the next one 68 to 123
cycles after it. A second copy that scales the arming cycle's sample with the start gain found the same frames at the
same cycles with the same offsets and frequency estimates in all twelve runs, as expected with no such sample.

The bench's header failures and its disable and re-enable did not put a sample into an arming cycle, and no run
aims at that cycle, so the twelve runs did not produce the case of M-1.

Abort sweep (probe arm-gain-2)
------------------------------

The same two scratch copies (at commit 88043d1, RTL 7450a2b) took one more change in their bench: the ``disable``
run waits a number of clk_ctl cycles, given as a plusarg, before it writes the abort command to its second slot
(u_stf2 in this case). Its 100 delays of 0 to 99 cycles move the arming in steps of two clk_core cycles over 200
cycles, in which the slot's samples reach its detector 8 to 61 cycles apart. Each copy ran all 100; nothing of them
was committed.

================================ ==========================================================
Runs                             200, every one ending in BENCH PASS
Sample in u_stf2's arming cycle  2 of 100 delays (77 and 81), previous search's gain 5, start gain 4
Next frame on that slot          found at the same cycle (167,455 and 167,448), with the same LTF offset
                                 (1) and frequency estimate (-542), by both copies
Other delays                     both copies found every frame at the same cycle with the same estimates
================================ ==========================================================

So a sample scaled one 6 dB step off in the arming cycle changed neither the detection time nor the estimates of
the next frame in this case. The sweep produced only that one gain difference, so two more copies scaled the arming
cycle's sample with the extreme gains instead, 0 and 8, and ran delays 77 and 81: both found the next frame at the
same cycles with the same offset and frequency estimate, and ended in BENCH PASS. In this case the next frame was found
about 56,900 cycles after the arming. A frame whose STF begins at the arming was not produced, so the effect there
was not measured.


The bench's abort and the assertion (release 1.1)
-------------------------------------------------

Release 1.1 states the detector's gain rule in the Detector section of the signal-processing document and checks it
with an assertion in ``crx_stf_detect``: in the cycle after an arming edge with a valid sample, the hold register
must hold that sample scaled with the start gain. The sign-off bench allows twelve runs and no reach into the
design, so the case comes from the ``disable`` run, whose abort command now issues a few clk_ctl cycles later
(``eco/bench_abort_delay.patch``). The bench had changed since arm-gain-2 (commit c3c52cc moved the disable run's
cut), so delays 77 and 81 no longer hit an arming. The sweep was repeated on the current bench, 200 delays of 0 to
199 clk_ctl cycles, on a scratch copy of the 1.0 RTL with only the assertion added (``eco/detector_assertion.patch``)
and again with the fix (``eco/detector_gain.patch``) as well. Nothing of the copies was committed.

====================== ===================================== ===========================================
Copy                   Delays that fail                      Other delays
====================== ===================================== ===========================================
1.0 with the assertion 4, 96, 102, 133: the assertion in      BENCH PASS
                       u_stf2 fails at 1,471.87 us for 4
1.0 with the fix       none                                  BENCH PASS (all 200)
====================== ===================================== ===========================================

The bench takes delay 4, the first of the sweep and the one nearest the old abort, so the run still aborts the
frame in its payload and checks what it checked before. The sample in u_stf2's arming cycle is a payload sample of
the aborted frame, with the previous search's gain 5. 1.0 scales it to (25, 21), the fix to (51, 43). The slot's
next frame is found at the same time either way (2,233,024.979 ns), with LTF offset 1 and frequency estimate -542,
and the run passes in both copies.

STF at the arming (probe arm-gain-3)
------------------------------------

No run had armed a detector on the first sample of an STF. The probe did it in scratch copies of the 1.0 detector
and of the fixed one, each printing its arming cycles, first samples and detections, with a run of their own in a
scratch bench (``rearm``) that disables and enables a slot by register writes. Nothing of the copies was committed.

An enable after a long disable restarts the slot's channel converter, so the first sample comes 73 to 142 clk_core
cycles after the arming, and 330 enable times on slots 2 and 3 gave no sample in an arming cycle. Only a disable
and enable in consecutive writes does, with a sample that is already in the converter. We found the first STF sample
at the detector by matching the logged inputs to the model's filter bank and interpolator (within 0.64 LSB over
60 samples), and the jump of the input magnitude from 327 to 4,693 agrees. On slot 2 the previous search had left
the start gain, 4, so both copies scale the sample alike. On slot 3 a first disable and enable moves the sample
grid so that STF sample 0 falls on an arming edge, and the previous search had left gain 1 or 2.

============================== ========= ================ ====== ================ ===== =============================
Sample in the arming cycle     Previous  Detection (ns),  LTF    Frequency        Gain  Lock (ns), 1.0 / fix
                               gain      1.0 and fix      offset 1.0 / fix        at
                                                                                  lock
============================== ========= ================ ====== ================ ===== =============================
one sample before the STF      1         2,403,966.859    1      -235 / -232      5     1,970,771.867 / 1,969,771.817
STF sample 0                   1         2,403,966.859    1      -233 / -234      5     1,970,105.167 / same
STF sample 2                   2         2,403,140.151    1      -234 / -233      5     1,971,571.907 / 1,969,771.817
============================== ========= ================ ====== ================ ===== =============================

STF sample 0 (2,774, 1,880) is scaled to (127, 127) by 1.0 at gain 1 and to (127, 117) with the fix. Detection time
and LTF offset are the same with and without the fix, the frequency estimate differs by 1 to 3 NCO units (about 0.1
to 0.3 kHz), and every frame arrives intact. On slot 2 a test hook that forced gains 0, 3, 5 and 8 onto the arming
sample moved the estimate by at most 2 units and the lock by up to 5 us, and left the detection time unchanged.

So the stale gain of M-1 can move the lock time and the last bits of the frequency estimate, and did not change a
detection or a decoded frame in any run. The effect was seen on two slots of one case only, and slot 2's STF
samples 2 and 3 could not be put into an arming cycle by register writes.
