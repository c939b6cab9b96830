Power of release 1.1 and the 1.2 levers
=======================================

Release 1.1 draws 120.99 mW in the testbench workload at tt_025C_1v80 (sign-off run release-1.1). Release 1.2
is to recover part of it by clock gates that synthesis infers on registers sharing an enable, a clock tree built
again around them, and sizing recovery. This record splits the 1.1 figure by class, unit and register bank, and
estimates each lever before any change is made. ``scripts/power_analysis.py`` writes the tables in
``runs/power_1_1/`` (``classes.txt``, ``units.txt``, ``banks.txt`` and ``levers.txt``) from the release-1.1
run's power table, activity and groups, the routed 1.1 netlist, the tt Liberty, and a workload run of the analysis
synthesis.

Where the power goes
--------------------

The tables come from ``make power-analysis`` on the sign-off run of release 1.1, with the release synthesis of 1.2
(gates of 4 to 8 bits, not behind a unit gate) as the bank list of lever (a).

The script's own classes reproduce every class figure of the run to the microwatt, and no cell changes class
between the run's groups and ours. The SRAMs carry 54.0 mW that the sign-off limits state (6.0 mW a macro) on top
of their 17.70 mW of Liberty power, which is almost all clock-pin power.

============= ====== ======== ========= ======= ======= =========
Class         Cells  Internal Switching Leakage Stated  Total (mW)
============= ====== ======== ========= ======= ======= =========
clock         948    3.187    11.604    0.000   \-      14.791
sequential    11925  23.684   1.153     0.000   \-      24.837
combinational 61946  3.029    6.636     0.000   \-      9.665
macro         9      17.516   0.055     0.127   54.000  71.698
total         74828  47.417   19.448    0.127   54.000  120.992
============= ====== ======== ========= ======= ======= =========

By unit, u_pfb (26.12 mW), u_vit (18.91) and u_symbuf (18.65) lead, mostly through their SRAMs. Registers, SRAMs
and the unit gates take their unit from their name. A clock buffer goes to the unit holding most of the registers
it clocks, through the rest of the tree, and the clk_core trunk and H-tree buffers (``clock_root``,
``clock_trunk_*`` and so on) form their own row (1.65 mW). Any other cell goes to the unit holding most of the
registers that its output reaches first, or, for the four port buffers that reach none, most of those that reach
it. Ties go to the unit listed first. The scan row holds the scan_en tree, the scan_out buffers and the lockup
latches.

Enable fractions
----------------

The analysis synthesis gates every enable it finds (456 gates for 6,273 bits, also behind the 26 unit gates). The
script's ``probe`` step writes a counting module, bound into that netlist's ``crx_top``, that samples each gate's
GATE and SCE at every rising edge of its CLK and also counts the rising edges of its GCLK. The whole workload ran
on the analysis netlist with the kit's functional cell models (two-state, unit delay 0.1 ns on the flops) and
ended with ``BENCH PASS`` at 3,684,511.883 ns, the sign-off run's own end, on one thread. It
counted 276,309 clk_core edges. For every gate the count of enabled edges equals the count of
GCLK edges, and SCE stayed low throughout.

Most banks are idle most of the time. For example, the u_frame_out banks are enabled on 0.04% of clk_core cycles
and the u_pfb banks on 1.6% to 82%. The unit gates of 1.0 let 0.6% (u_stf held and line gates) to 42% (u_stf0
detect) of the cycles through. Of the 558 gates of the release synthesis (4 to 8 bits, not behind unit gates), 34
have their enable high on more than 90% of cycles, and 62 cost more than they save. A first trial with banks of up
to 16 bits had 303 gates, 22 of which cost more than they save, and lever (a) came to 11.91 mW there. Its banks
spanned too far for the gate to drive within the clock-pin slew limit after placement, so the release uses 8.

Lever estimates
---------------

Lever (a) counts, for each gate of the release synthesis, the registers' clock-pin internal power (tt Liberty, at
the run's clock slew of 0.134 ns) and their share of the leaf net's switching power, on the cycles with the enable
low. The gate's cost is the sdlclkp_4's CLK and GCLK internal power, its GATE pin at most once per enabled stretch,
its CLK pin load on the leaf and its leakage. A leaf net's switching power is shared among its sinks by pin
capacitance, with the wire spread evenly. The enable of such a gate is the bit-weighted fraction of the analysis
gates that cover the same registers, and those always agree (spread 0).

==================================== ========== ==========
Lever                                Extent     Saving (mW)
==================================== ========== ==========
(a) inferred gates, 4 to 8 bits      558 gates  10.934
(b) leaf buffers replaced            151 leaves 2.139
(c) one drive size down, every cell  7736 cells 0.318
levers together                                 13.390
==================================== ========== ==========

Reaching 105 mW needs 15.99 mW, so the levers fall short by about 2.6 mW. The gates' own cost (2.17 mW for 558
gates) is the price of the smaller banks. The largest candidates for a later release are RTL changes. Gating the
SRAM clock pins while the chip select is high would save 13.85 mW in the sign-off model, because the SRAM Liberty
charges the same clock-pin energy whether the macro is selected or not (u_eq, u_symbuf and u_vit memories are
deselected on 96% of cycles). The registers that no gate covers, off rx_clk, hold their value on cycles worth at
most 9.451 mW of clock power (9.37 in the first version of this record, before the table was made again on the
final 1.2 synthesis; see ``runs/power_1_3_analysis.rst``) (u_csr, u_eq, u_pfb and u_frame_out lead). Gates behind the unit gates would add about
1.17 mW.

Bad input
---------

The script was run once with the count file cut to its first 200 lines, once with every register row removed from
the power table, and once with the leaf buffers' power set to zero. Each run exited with status 1::

    power_analysis: error: /tmp/power_bad/gate_counts.txt: no end line, the run stopped before its final block
    power_analysis: error: 11917 netlist instances have no power row, such as u_bin_power.block_count[0]$_DFFE_PP_
    power_analysis: error: class clock: 7.312 mW from the power table and the run's groups, the run states 14.791 mW

Weaknesses and what was not checked
-----------------------------------

- The enable fractions come from the analysis netlist, not from a gated layout, and the activity of everything
  else from the 1.1 run, so a change of timing or of the tree in 1.2 is not seen.
- Lever (a) spreads a leaf's wire evenly over its sinks and leaves out the hold multiplexers that gating removes,
  which would save some combinational power too.
- Lever (b) assumes that a rebuilt leaf keeps its present number of sinks, although a gate's CLK pin (4.3 fF) is
  heavier than a register's (1.8 fF). Sizing the kept leaf drivers was not estimated, because their load stays the
  same under that assumption.
- Lever (c) is an upper bound. The run's setup slack is 0.000 ns and no per-cell slack was read, so only part of it
  can be had. It takes each cell's load from its switching power and uses the clock slew for data pins.
- The SRAM figures follow the sign-off model. The 54.0 mW stated for the macros does not follow activity, so no
  lever here reduces it, and real SRAM power may differ from both.
- No gated netlist was placed, routed or signed off, and no equivalence of a gated netlist was checked here.
