Power of release 1.2
====================

Release 1.2 draws 109.06 mW at the testbench workload by the sign-off power check (run release-1.2), against
release 1.1's 120.99 mW (run release-1.1). The specification's target of 105 mW is not met. Three attempts were made,
each measured by the sign-off power check on its routed layout with 1.1's bench and workload. The SRAMs' 71.7 mW
(54.0 of it the specification's fixed 6 mW a macro) is the same in all of them, so the 49.3 mW outside the SRAMs went
to about 37.4 mW, a cut of a quarter where the plan asked for a third.

======================================================== ======== ======== ======== ============= ========
Layout                                                   clock    regs     logic    total (mW)    run
======================================================== ======== ======== ======== ============= ========
release 1.1                                              14.791   24.837   9.665    120.992       release-1.1
1: gates of 4 to 8 bits, tree around them, sizing        13.529   14.457   9.620    109.298       attempt-1
2: the same, gates and clock drivers sized by load       13.289   14.456   9.619    109.057       attempt-2
3: gates of up to 16 bits, wide banks on copies          12.983   14.484   9.473    108.630       attempt-3
======================================================== ======== ======== ======== ============= ========

What each lever gave
--------------------

Against the estimates of ``runs/power_1_1.rst`` (lever (a) 10.93 mW, (b) 2.14, (c) at most 0.32):

- The inferred gates took 10.38 mW off the registers (estimate 10.46 for their clock pins). The leaf clock nets and
  the leaf buffers that the gates replace took the builder's trees from 12.81 to 6.32 mW, but the gates themselves
  (2.31 mW for 616 gates and copies), their group drivers (2.05 mW for 102 ``clkbuf_8``) and gate drivers (0.65 mW)
  run on every edge of clk_core, so the clock network fell by only 1.26 mW in attempt 1 and 1.50 mW in the release,
  where (a) and (b) together expected about 2.6 mW net of the gates' cost. The group and gate drivers are a cost the estimate did not have: they carry the gates'
  clock pins, which the estimate put on the leaves.
- Sizing recovery downsized 1,263 logic cells with over 3 ns of setup slack. Logic power went from 9.665 to 9.620 mW,
  within the upper bound of 0.32 mW for one size down on every cell.
- Sizing the clock cells for their loads (attempt 2) moved 206 gates to ``sdlclkp_2`` or ``sdlclkp_1`` and 26 group
  and gate drivers to a smaller buffer, where the slew at their loads stays under 0.2 ns at ss. It saved 0.24 mW.
- Banks of up to 16 bits (attempt 3) needed fewer gates and group drivers (303 gates and 228 copies for
  wide banks, against 558 and 58) and came to 108.63 mW, 0.43 mW below attempt 2. Its routed tree reached 3.506 ns at
  ss after the groups were set again, 6 ps over the insertion cap, and rx_clk's insertion rose by 25 ps, so it was not
  released; the release is attempt 2, which meets every other target of 1.1.

What limits it
--------------

Most of what remains is out of reach without changing the RTL, which this release keeps:

==================================================================== =========== ==============================
Candidate for a later release                                        saving (mW) source
==================================================================== =========== ==============================
SRAM clock pins gated while the memory is deselected                 13.85       ``runs/power_1_1/levers.txt``
registers with no enable that hold their value (free-running stages)  at most 9.45 the same
gates behind the 1.0 unit gates (a second level of gating)             1.17       the same
==================================================================== =========== ==============================

The SRAM Liberty charges its clock-pin energy on every edge whether the macro is selected or not, and the u_eq,
u_symbuf and u_vit memories are deselected on 96% of cycles, so a clock enable in their wrappers is the largest
single saving left. The second is an enable on pipeline registers that the RTL loads every cycle with the same value.
Both change the RTL and the bench's view of it, so they are left for a later release, as the release's plan asks.

What was run and what was not
-----------------------------

Each attempt's figure comes from ``signoff run --only power`` (attempts 2 and 3) or the whole sign-off run (attempt
1) on its routed layout. Attempts 1 and 3 were not carried to a release; their layouts are not kept. The split by
class and unit is ``scripts/power_analysis.py table --split-only`` on each run's power table, which reproduces each
run's class figures to the microwatt. The release's own tables are ``runs/release_1_2/power/`` and
``runs/release_1_2/power_compare.txt``.
