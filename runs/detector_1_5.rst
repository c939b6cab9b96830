Detector, release 1.5
=====================

Release 1.4's detector could lock a quiet slot on two bursts leaking in from other channels, took a
negative stretch inside the LTF for the STF's sign change where the real one was missed or came before the
search, and its hold assertion fired in the cycle that re-armed it while a stale sample was held.

Cause
-----

C and E were exponential sums with a leak of 1/64, and E took the current samples only. Of two isolated
bursts the older one then weighs less in E than in C, so the pair passed the ratio test, and on a silent
channel both sums decayed at the same rate, so the run of 32 passes gave no protection. In LOCK any negative
run of 4 to 39 decisions of the 8-sample exponential correlation within 767 samples counted as the sign
change, so a missed sign change or one before the search let an LTF stretch time the frame 64 to 82
samples late. The hold assertion did not allow for the arming edge, which reloads ``held_valid`` from
``in_valid`` and drops the stale sample as intended.

Fix
---

The detector now keeps the documented sums exactly. An 80-sample line of 8-bit samples feeds taps 0, 16,
32, 64 and 80 samples back, and each sample adds the newest terms of C, S (16 samples), P and P16 and
subtracts the terms that leave them, so nothing drifts. A tap reads as zero until its sample came after
arming or the last gain step, which makes each term leave exactly as it entered. A gain step clears the
sums and restarts that count, so no window mixes two gains, and a pass counts only on full windows. The gain
loop keeps 1.4's exponential power, scaled by 4 at a step, because the window sums can't be rescaled exactly.

We looked at the sign change on the unit bench's frames before choosing the criterion. The STF's time signal
peaks once every 16 samples, and the peak carries about 70% of a 16-sample window's power, so the windowed
S flips at frame sample 576, when the negated peak enters, and back at 592. The negative run is 576 to 591
(16 decisions), centred 7.5 samples after 576 rather than 15.5 as a flat signal would give, and
``LTF_DISTANCE`` stays 56. The projection of S on C in the run is a quarter to a half of the largest
projection since the lock, negated, so a decision counts as negative only below an eighth of it. In LOCK
the ratio must go on passing (16 decisions in a row without a pass relaunch the search), a run of 1 to 3
decisions is noise, a run of 12 to 20 is the sign change, and any other run relaunches the search.
The hold assertion now exempts the arming cycle, and M-1's assertion patch was made again with one line of
context, so that it still applies to the detector files of releases 1.1, 1.3 and 1.4.

With an eighth of the last positive projection as the bound, 18 of 80 frames whose STF lacks its negated
half were still timed from the LTF (83 to 91 samples late), and with the largest projection since the lock
none were. The earlier commit that made this change gives 27 such frames for the projection's sign alone,
which was neither the variant run nor the right count.

Schedule
--------

A sample still takes 25 cycles from its start to its decision, as in 1.4. The main multiplier is 10 x 16
bits as before, and a second 8 x 8 multiplier takes the leaving terms and the squares.

=====  ================================  ============================  ====================================
step   main multiplier                   second multiplier             sums and decisions
=====  ================================  ============================  ====================================
0                                                                      held sample to the line
1-4    y0 conj(y16)                      y64 conj(y80)                 C and S add, C subtracts (2-5)
5-8                                      y16 conj(y32)                 S subtracts (6-9)
8                                                                      CORDIC loads C
9-16                                     squares of y0, y64, y16, y80  P, P16 and gain power (10-17)
9-20                                                                   CORDIC iterations
10-11  projection of S on C                                            projection (11-12), negative (13)
18                                                                     max(P, P16) registered
21     311 x magnitude, or NCO step
22     threshold x E                                                   ratio difference (23)
24                                                                     decision
=====  ================================  ============================  ====================================

A monitor in a copy of the detector, in the project's testbench (workload run), saw a slot's samples as
close as 7 ``clk_core`` cycles (the filter bank's two blocks of one pass) and 58 cycles over two gaps. One
sample may therefore wait in the hold register, as in 1.4, and the next is due only after that one has
started. The hold assertion held in every run below.

Checks
------

The unit bench was run with ``mk/units.mk``'s files and verdict rule, on this RTL and on c947e2f's detector
with c947e2f's assertion patch, with two threads. Its frames come straight from the model at 1.3333 Msps.

==================================  ==============================  ==============================
Check                               1.4 detector                    This detector
==================================  ==============================  ==============================
1.4's bench and vectors (10         pass, timing error 0, NCO step  pass, timing error 0, NCO step
frames)                             error at most 183 Hz            error at most 293 Hz
10 dB, +-40 kHz, search armed       timing error 0 on all 30, NCO   timing error 0 on all 30, NCO
before the frame                    step error at most 183 Hz (rms  step error at most 293 Hz (rms
                                    100 Hz)                         106 Hz)
20 dB, the same                     timing error 0 on all 20, NCO   timing error 0 on all 20, NCO
                                    step error at most 183 Hz (rms  step error at most 73 Hz (rms
                                    102 Hz)                         57 Hz)
Search from frame sample 300, 450   all three found, timing error   300 found, timing error 0; 450
and 500                             0                               and 500 not found
Search from frame sample 560 and    found 80 samples late           not found
576
Search from frame sample 598 and    not found                       not found
620
Six frames whose STF lacks its      all six found 83 to 85 samples  none found
negated half                        late
Two bursts on a quiet channel,      lock on the bursts, found 691   frame found, timing error 0
then a frame                        samples ahead of the frame
Re-arm in a cycle that delivers a   hold assertion fails at each    no failure
sample while a stale one is held    of the 71 re-arms
Verdict                             UNIT FAIL (9)                   UNIT PASS
==================================  ==============================  ==============================

The bursts have peaks of 140 and 105 over noise of 4 (converter units), 16 samples apart, at a gain shift
of 0. They stay below the gain's upper bound, so no gain step restarts the windows. On the 1.4 file the
hold assertion fails at every re-arm, and the bench reports, among others::

    frame 53: estimate out of limits
    frame 60: estimate out of limits
    frame 72: estimate out of limits
    UNIT FAIL (9)

Scratch runs outside the bench, on the final RTL: 80 frames without the negated half at 10 to 30 dB
gave no found, and 40 legal frames at 4 to 10 dB were all found within 2 samples (1.4: within 0).

The project's testbench, ``signoff run signoff/crx_top_1_5.toml --only design,bench -j 2`` on an export of
this commit, passes with all twelve runs ending in BENCH PASS (bench 17 of 17 items). bench_symbol_cycles
is 2435, against 2367 with the 1.4 detector in the same sources. In the workload run four of the eight
found pulses come one sample later than with 1.4 (still within +-8 samples), which moves those slots'
symbol windows by a sample.

Synthesis of the detector alone, with the flow's library, don't-use list, clock gating and register policy
and a 13.333 ns clock:

==========================  ==============  ===============
Figure                      1.4 detector    This detector
==========================  ==============  ===============
Cells                       3,674           5,583
Registers                   568             1,746
Cell area (um2)             31,495          60,903
Estimated slack at ss       0.11 ns         0.02 ns
==========================  ==============  ===============

Four detectors add about 7,600 cells, which puts the block near 70,700 cells against the planned 74,000.

Not checked
-----------

- Power was not measured. The line shifts once a sample through its own clock gate.
- Layout timing was not run. The synthesis estimate leaves 0.02 ns at ss, on the path from the second
  multiplier's register to S.
- Coverage, mutants and gate-level simulation of the new detector were not run.
- The 7 and 58 cycle spacings were measured in one run of the testbench, not derived from the converter.
- Only the reset threshold (64) was exercised.
- A search armed fewer than about 240 samples before the sign change can miss the frame, because each gain
  step restarts the windows.
- ``make units-1.3`` and ``units-1.1`` run this bench on releases that still have these defects, so they
  now fail on it, and ``rtl-equivalence-1.4`` compares ``rtl/`` with 1.3 and will now differ at the
  detector.
