Power analysis for release 1.3
==============================

Release 1.2 draws 109.06 mW at the testbench workload (run release-1.2 on commit ba0cf44) against the 105 mW
goal of the specification. Release 1.3 changes the RTL so that each SRAM wrapper clocks its macro through a gate
whose enable is the port's select, and it leaves ungated the inferred gates that cost more clock power than they
save. This record prices both from release 1.2 before any change, lists the free-running stages that a later
release could gate, and settles which figure for those stages the earlier records should have given.

``make power-analysis-1.3`` writes the tables in ``runs/power_1_3_analysis/`` (``sram_pins.txt``,
``gate_cost.txt``, ``banks.txt``, ``ungated.txt`` and ``free_stages.txt``) and the synthesis list
``flow_1_3/ungated.tcl``, all with ``scripts/power_analysis.py gating``.

How it was measured
-------------------

Everything counted comes from one workload run of 1.2's routed netlist, the layout that release-1.2 signed off.
``scripts/power_analysis.py probe --srams --strobes`` binds a counting module into ``crx_top`` that samples, at
every rising edge, the GATE pin of each of the 643 ``sdlclkp`` cells (558 inferred gates, 58 copies, the 26 unit
gates of release 1.0 and one copy), the ``csb`` pin of each of the ten SRAM clock pins in use, and 31 stage strobes.
The two-state bench ran ``+test=workload`` to ``BENCH PASS`` at 3,684,511.883 ns, the sign-off run's own end, with
276,309 clk_core edges, in 8 min 27 s on one thread (the bench was built with four jobs).

Power comes from release-1.2's power table and activity at tt_025C_1v80, and the clock pins from the typical
Liberty at the run's clock slew of 0.132 ns. For every gate and every SRAM select, the counted share agrees with
the sign-off run's own activity to four decimals. The script checks the run's recorded digests of the DEF and the
synthesized netlist against the files it reads, and it refused the sign-off run of 1.2's first attempt (109.30 mW)
for that reason. By default ``make power-analysis-1.3`` reads release 1.2 as ``make release-1.2
RELEASE_TARGETS=signoff`` rebuilds it from its commit (``POWER13_RELEASE``). The tables here were made from the
release run's own sign-off folder, whose layout has the same GDS digest.

SRAM clock pins
---------------

The SRAM Liberty charges the clock pin's energy on every rising edge, selected or not. A gate on the select removes
the deselected edges, less the gate's own cost with its drivers at the select's share:

========================== ======= ========== =========== ==========
Pin                        Pin mW  Selected   Deselected  Saving mW
========================== ======= ========== =========== ==========
u_demap.u_deint_ram/clk0   1.408   14,400     0.948       1.327
u_eq.u_chest_ram/clk0      2.071   8,944      0.968       1.997
u_fft.u_work_ram/clk0      1.438   79,872     0.711       1.015
u_fft.u_work_ram/clk1      1.438   78,000     0.718       1.025
u_pfb.u_bank0/clk0         1.438   229,761    0.169       0.233
u_pfb.u_bank1/clk0         1.438   229,760    0.169       0.233
u_symbuf.u_bank0/clk0      2.071   10,496     0.962       1.985
u_symbuf.u_bank1/clk0      2.071   9,472      0.966       1.993
u_vit.u_surv_ram0/clk0     2.071   10,616     0.962       1.985
u_vit.u_surv_ram1/clk0     2.071   10,524     0.962       1.985
total                      17.516                         13.779
========================== ======= ========== =========== ==========

This reproduces the earlier 13.85 mW, which is the deselected part before the gates' cost (13.854 mW here). The
deselected shares are those given before: 96% to 97% for u_eq, u_symbuf and u_vit, 95% for u_demap, 71% to 72% for
u_fft and 17% for u_pfb. The eight clk1 pins not listed are tied low and never toggle.

What a gate costs
-----------------

The cost of a gate is measured on the 616 inferred gates and copies of the run, with every clock cell whose clock
reaches inferred gates and nothing else:

=============================================== ====== ======= ==========
Part                                            Cells  mW      uW a gate
=============================================== ====== ======= ==========
gate cells, internal power and leakage          616    1.649   2.68
group drivers (``clkbuf_8`` and others)         102    1.959   3.18
gate drivers                                    17     0.625   1.01
delay cells in front of them                    40     0.155   0.25
their inputs' share of the quarter nets         19     0.126   0.20
a gate with its drivers                                4.513   7.33
gates' output nets                              616    0.502   0.81
everything                                             5.015   8.14
=============================================== ====== ======= ==========

The 8.14 uW reproduces the 8.1 uW of the release-1.2 power record, but it includes the gates' output nets. Those
nets carry the registers' clock and shrink with the enable, so we count them with the registers and charge a gate
7.33 uW at the run's mean enable. The gate cell's own power grows with its enable, along 2.10 + 3.26 x enable uW
over the 616 gates, so a gate with its drivers costs 6.75 uW at an enable of 0 and 10.01 uW at 1. Each bank is
charged its own gates' power from the run.

A gate also takes its registers off a leaf buffer. The 152 full-rate clk_core leaf buffers that drive registers
alone draw 0.765 uW per register sink with their share of the tap nets above them, and each gated register is
credited with that. The step from 1.1 to 1.2 agrees. Outside the gates, their drivers and their output nets, 1.2's
clock network draws 8.27 mW against 1.1's 14.79 mW. Of the 6.52 mW between them, 3.24 mW is the gated registers'
own nets at every edge, and the other 3.28 mW comes to 0.79 uW for each of the 4,141 gated registers. Without the
credit, a wide bank at a high enable would be charged for a gate while its registers are taken to be clocked for
free.

Threshold and the ungated banks
-------------------------------

A register costs 3.771 uW of clock pin and net power at every edge (mean over the gated registers). A bank of w
registers on k gates saves w x 3.771 x (1 - e) uW and costs k x (6.75 + 3.26 e) - w x 0.765 uW, so its gate costs
more than it saves above these enable shares:

==== ===== ======== ========= ========= ========= =========
Bits Banks One gate 2 gates   3 gates   4 gates   Flat
==== ===== ======== ========= ========= ========= =========
4    8     0.621    0.215     0         0         0.460
5    10    0.720    0.362     0.085     0         0.568
6    34    0.791    0.471     0.215     0.006     0.640
7    193   0.843    0.555     0.318     0.121     0.692
8    313   0.884    0.621     0.402     0.215     0.730
==== ===== ======== ========= ========= ========= =========

The last column is the one-gate threshold with the flat 8.14 uW a gate and no leaf credit.

By their own figures, 51 of the 558 banks lose (386 of 4,141 registers). Thirty-three of them are banks on a single
gate with the enable high on 89.7% to 94.6% of edges, all but two in u_eq. The other 18 lose through the copies
that 1.2's placement added for banks spread over more than 100 um: 13 u_pfb accumulator banks at an 80% enable on
two to four gates, two u_eq banks at 93% on two gates, two u_ddc banks at 54% on four gates and a u_demap bank of
four registers on three gates.

======= ===== ==== ===========================
Unit    Banks Bits Saved by leaving them (mW)
======= ===== ==== ===========================
u_eq    33    251  0.099
u_pfb   13    104  0.163
u_demap 3     17   0.009
u_ddc   2     14   0.025
total   51    386  0.296
======= ===== ==== ===========================

``flow_1_3/ungated.tcl`` lists their registers as 109 patterns (``name[*]`` where the whole vector is listed, single
bits otherwise), each checked to match no register outside these banks. The 62 banks expected from the release 1.1
analysis came from a gate cost without drivers and without copies. Charging the flat 8.14 uW a gate with no leaf
credit lists 66 banks (505 registers). The 15 banks that only that rule adds still save 27 uW between them, so
they keep their gates.

Free-running stages
-------------------

For a later release, ``free_stages.txt`` lists the pipeline registers that load on every edge, with the strobe that
marks their stage's valid data. The rx_clk domain, the synchronizers and control flags are left out. Each stage is
charged a gate with its drivers, at the strobe's share, for every 8 bits:

=========== ====== ==== ===== ====================================== =========
Unit        Stages Bits Gates Strobe high                            Net (mW)
=========== ====== ==== ===== ====================================== =========
u_csr       6      192  24    0 to 12.8% (the six event counters)    0.692
u_chan_fft  4      149  20    25.6%                                  0.394
u_symbuf    3      106  14    3.4% to 3.8%                           0.380
u_vit       3      72   10    0.2% to 3.8%                           0.246
u_bin_power 2      99   14    25.6%                                  0.245
u_eq        5      68   12    2.9%                                   0.221
u_sched     3      53   7     3.6%                                   0.196
u_ddc       2      122  16    54.0%                                  0.179
u_demap     2      36   6     1.7% to 3.5%                           0.127
u_pfb       3      340  44    6.4% to 80.0%                          0.120
u_fft       1      32   4     28.2%                                  0.086
total       34     1269 171                                          2.886
=========== ====== ==== ===== ====================================== =========

u_pfb's step 1 (10 bits, step1_valid high on 80% of edges) loses 3.6 uW and is left out of the total. u_pfb's
steps 2 and 3 gain only through the leaf credit. With 8.14 uW a gate and no credit, the positive stages come to
1.95 mW. Either way, this is far below the 9.37 or 9.451 mW given for this item before.

The two figures for free-running registers
------------------------------------------

The README and the release 1.2 power record give "up to 9.37 mW" for registers that load the same value every
cycle, while ``runs/power_1_1/levers.txt`` gives 9.451 mW for the same line. Both are the idle clock power of every
register behind no gate outside rx_clk, summed from the table "Registers behind no gate" of
``runs/power_1_1/banks.txt`` (all rows less the three rx_clk rows). The first analysis (commit c4b7d6e) gave 9.370
mW over 2,713 registers. Commit 0a030e1 ran the analysis again on the final 1.2 synthesis, which keeps the 36
write-capture registers of u_csr (``u_csr.access_*``, clk_ctl, 0.068 mW) and four more u_pfb registers (0.012 mW)
off gates. That raised the table to 9.451 mW over 2,753 registers, but the sentence in ``runs/power_1_1.rst`` kept
9.37, and the 1.2 records copied it.

9.451 mW is right for that table. It is still only an upper bound for this item. It counts the cycles on which Q
keeps its value, charges no gate, and takes in the write capture (which cannot take a gate), the synchronizers on
clk_core and every control flag. Measured against the stages' own strobes and charged for the gates, the item is
worth 2.89 mW.

Bad inputs
----------

``make power-analysis-1.3-bad`` runs the new code on four bad inputs and passes only if each run exits with status 1
and its own message, and no Tcl file is written:

- a count file without the line of one SRAM port: ``no count for sram u_fft.u_work_ram.u_macro``
- a count file with an unreadable line: ``gate_counts.txt:775: cannot read 'sram 3 seventy'``
- a netlist whose SRAM clock pins are renamed, through ``probe --srams``:
  ``macro u_demap.u_deint_ram.u_macro has no clk0 or csb0 connection``
- a sign-off run that records another DEF: ``... is not the file the sign-off run ... read``

It passed. ``make power-analysis-1.3`` on the default ``build/signoff/crx_top_1_2`` of this build stops the same
way, on the earlier run described above.

What was not checked
--------------------

- The SRAM savings follow the sign-off model. Neither the SRAM clock nets nor the placement of the new gates are
  counted, and the 54 mW stated for the macros does not follow activity.
- The registers' clock pin power at every edge is the Liberty energy at the run's slew. 94 banks never saw an
  edge, so their output net is estimated from pin capacitance, at the mean ratio of 1.81 of the nets that toggled.
  None of them is near the threshold.
- The leaf credit assumes that the tree adds leaves in step with the registers it clocks. The hold multiplexers that
  ungated registers keep are not counted, which would favour the gates slightly.
- Eighteen of the 51 banks lose only through copies made by 1.2's placement. The 1.3 placement can copy other banks.
- A stage's enable would be its input valid, one cycle before the strobe that was counted. Both have the same count
  to within one. rx_samples_lost also counts rx resets, which are not in its strobe. An SRAM read register uses the
  macro's select, writes included, as its strobe, which overstates its enable.
- The analysis is for the workload alone, and no 1.3 netlist was synthesized, placed or simulated here.
