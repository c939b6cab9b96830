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

