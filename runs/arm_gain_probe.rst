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
aims at that cycle, so the case of M-1 was not produced and its effect on detection was not measured.
