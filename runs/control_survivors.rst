Control-draw survivors (probe survivors)
========================================

The sign-off draw of 20 mutants in control logic passes its bar with 16 caught (full8), and four survive: 94, 101,
106 and 109. Each was read in the RTL, and the two that need a run to settle were probed on scratch copies of commit
96534cf (RTL 7450a2b). Nothing of the copies was committed.

94 and 109: two symbols of one slot waiting at once
---------------------------------------------------

Mutant 94 removes slot 0's overrun (a symbol window starting in a bank whose symbol was never taken), and mutant 109
changes slot 1's choice of the older bank when both banks hold a ready symbol at a window end. Both need a symbol to
wait in the symbol buffer until the slot's next window ends, about 9,000 cycles later, while the scheduler takes each
symbol within the throughput figure (2,367 cycles at most in the workload). A copy of the symbol buffer that prints
each overrun and each window end with the other bank still ready ran all twelve bench runs in the team's simulator:
every run passed, with 0 of each event over 474 window ends. By reasoning both are unreachable within the
specification; the overrun is the design's guard for a case that its scheduling excludes.

101: the converter's interpolate flag inverted where it is read
---------------------------------------------------------------

Equivalent by reasoning: the inverted value also feeds the register's own hold path, so the flag toggles on every
step of a busy sample, and it reads as the original at steps 1 and 5, the only steps at which the sequencer ends a
sample. The sign-off command's proof of it ended without a verdict.

106: slot 0's capture queue read select
---------------------------------------

Mutant 106 makes slot 0's read select in the channel converter toggle on every cycle that does not pick the slot,
in place of every cycle that does, so the converter sometimes mixes the other capture register's bin. It is reachable.
The bench built with the sign-off simulator on a copy with this change and a print of every converter output:

========================================== ==================================================================
Workload, slot 0's converter outputs        4,483 of 4,907 differ from the design's; signal-to-error ratio 5.4 dB
Workload and sensitivity (9 dB) runs        BENCH PASS, as in the sign-off mutants run
Sensitivity case regenerated at 8 dB        mutant: 3 of the first 4 frames wrong; design: 2 of 4 wrong
Sensitivity case regenerated at 7 dB        mutant and design: all 4 wrong; the model decodes all
========================================== ==================================================================

The receiver absorbs this error at the bench's SNR, and below 9 dB the design itself starts to lose frames (as the
cases' record says), so no case within the design's margin tells the two apart at the ports: the decoded frames are
the only output that depends on the converter. In the team's four-state simulator the same change puts unknown values
on slot 0's converter output from its first sample and fails the workload run. The mutant stays a survivor, and the
bench's weakness that it shows is listed in the README: errors in the converter that the decoder absorbs are not
seen.
