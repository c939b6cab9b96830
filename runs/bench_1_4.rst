Bench and unit benches of release 1.4
=====================================

Release 1.4 adds one register to the map, REVISION at 0x0FC, which reads ``0x00000104`` and ignores writes as
ID does. We taught the top-level testbench and the CSR unit bench the new register, closed the listed gap of the
demapper's write priority with a unit test, and ran the bench, its coverage and its mutants on the 1.4 RTL through
the sign-off command. All twelve runs pass, the mutant bars are met with one more mutant caught than in 1.3, and
no mutant survives that 1.3 caught.

Changes to the benches
----------------------

``git diff --stat 91382b8 -- tb tests`` against release 1.3:

==================================  ======  =======
File                                Added   Removed
==================================  ======  =======
``tb/crx_tb.sv``                    34      0
``tb/crx_tb_pkg.sv``                6       1
``tests/units/crx_csr_tb.sv``       71      0
``tests/units/crx_demapper_tb.sv``  34      0
==================================  ======  =======

Every change is an addition. The one removed line is the expression of ``is_mapped``, which now also counts
0x0FC and is otherwise the same. No check of 1.3's bench was taken out or loosened, and the eleven unmapped
probes keep their checks. The abort-delay patch still applies (``make sources-1.4``).

The registers run now reads REVISION with the reset values, times its read as a clk_ctl register's (taken at
edge 2, answered at edge 3), writes all ones and then zero to it, and checks that both writes are answered OKAY,
that REVISION still reads ``0x00000104`` and that every clk_ctl register keeps its reset value. It also reads
REVISION at 0x0FF, again after the unmapped probes, and checks that 0x0F8 below it stays unmapped. The shift run
reads it in test mode and after shifting, the rx reset run during the reset, and the register reset run after
the reset. The CSR unit bench does the same at its own level and also compares the configuration outputs
before and after the writes. Given ``+no_revision`` it checks instead that 0x0FC is unmapped, which is how
``units-1.3`` and ``units-1.1`` run it.

Results
-------

=========================================================  ===================================================
Run                                                        Result
=========================================================  ===================================================
``signoff run signoff/crx_top_1_4.toml --only``            lock and design pass, bench 17 of 17 (the twelve
``lock,design,bench -j 4`` (``build/signoff/bench_1_4``)   runs end in BENCH PASS), 253 s, bench_symbol_cycles
                                                           2367, 16.8 s of simulation for all runs
``signoff run ... --only coverage,mutants -j 8``           coverage 98.649% of lines (2628 of 2664) and 97.624%
(``build/signoff/quality_1_4``)                            of branches (1397 of 1431), 239 s; mutants 27 of 30
                                                           over all and 16 of 20 in control logic, 650 s
``make units-1.4``                                         15 of 15 pass on design_1_4.json's RTL
``make units-1.3``, ``make units-1.1``                     15 of 15 pass on each
``make assertion-faults-1.4``                              13 of 13 faults stop on their assertion, the clean
                                                           workload passes
``make assertion-faults-1.3``                              the same, 13 of 13
``make unit-faults-1.4``                                   4 of 4 bad copies fail their unit bench
``make revision-faults-1.4``                               3 of 3 REVISION copies fail the registers run, the
                                                           clean copy passes
``make mutants-1.4``, ``make mutants-1.4-bad``             no new survivor; both bad tables fail the comparison
=========================================================  ===================================================

``units-1.3`` and ``assertion-faults-1.3`` now take release 1.3's RTL from its release commit, with M-1's
assertion patched in, because ``rtl/`` holds 1.4's and ``crx_csr.sv`` there needs the REVISION bit modules that
``design_1_3.json`` doesn't list. On that file list both the CSR unit bench and the testbench of the assertion
faults stop at elaboration (``no module ... is named crx_revision_zero``).

The REVISION checks were seen to fail on three bad copies of ``crx_csr.sv`` (``faults/bench_1_4``). Each line is
the first that names REVISION in the registers run:

====================  =====================================================================================
Copy                  Registers run
====================  =====================================================================================
revision_unmapped     ``REVISION (0fc) reads 00000000, expected 00000104``
revision_writable     ``REVISION after a write (0fc) reads 00000000, expected 00000104``
revision_cca_alias    ``SLOT_CCA_THRESHOLD after writes to REVISION (034) reads 00000000, expected ffffffff``
====================  =====================================================================================

Demapper write priority
-----------------------

The demapper gives its memory port to the tone writes, and a read that the sequencer wants in such a cycle
waits (``read_issue`` is ``read_want`` held off by ``write_enable``). The twelve top-level runs never want a read
while the equalizer writes, so a copy without the priority passed all of them. We checked that again on 1.4 with
``faults/bench_1_4/demapper_write_priority.patch`` in a scratch two-state build: twelve times BENCH PASS and no
failed assertion.

The unit bench now watches every cycle in which a read is wanted during a tone write, checks that no read is
issued and that the port carries the write's address, and counts those cycles. A directed case writes a second
MCS3 symbol while the first is read, which holds the reads off for 95 cycles in a row (90 are required), and a
BPSK pair, whose writes take every other cycle, holds 48. The soft bits of all four symbols are compared with the
bench's model. The bench's earlier cases reach the same conflict too, about 5,600 times over a run, so the bench
already failed on the copy through ``ram_data_read`` and wrong soft bits, and it now also names the cause:

.. code-block:: text

   crx_demapper_tb  demapper_write_priority  PASS: ERROR at cycle 102: write priority: read issued in a
                                             cycle with a tone write

The row ``locked-bench:demapper_write_priority`` has left ``signoff/pending``. The top-level runs are still blind
to this fault, which faults/README.rst keeps as a limit.

Mutants beside 1.3
------------------

1.3's own table lists only the mutants that moved against 1.1 or survived, so ``runs/release_1_4/mutants_1_3.txt``
marks the rest of the 1.4 draw as unlisted (caught or proved in 1.3, or not drawn there).

=======  ==============================  ==============================
Draw     1.3 caught / survived / proved  1.4 caught / survived / proved
=======  ==============================  ==============================
all      26 / 4 / 1                      27 / 3 / 2
control  16 / 4 / 1                      16 / 4 / 1
=======  ==============================  ==============================

One mutant moved. The detector's survivor of 1.3 (``u_csr.u_core.rst`` stuck at 0 in ``rst || arm_rise``, the
logic of ``u_stf2.gain``) is now set aside by the sign-off command's rule and redrawn, and its replacement was
caught. The other six survivors are 1.3's: ``frames_aborted[30]``, the symbol buffer's ``sample`` in slot 3, the
rx FIFO's read-pointer synchronizer, the symbol buffer's ``overwrite`` reset and ``~window_bank``, and the
down-converter's ``interpolate`` and ``pick_mask[0]`` (``runs/control_survivors.rst``). No mutant fell in the
REVISION decode, and coverage lists none of its lines as unreached.

Not checked
-----------

- The bench did not run on a netlist (gatesim), which waits for 1.4's layout.
- The unit benches do not count in the sign-off command's mutants, so the demapper test raises no mutant score.
- The demapper's new check reads ``write_enable``, ``read_want``, ``read_issue`` and the two addresses inside the
  unit, so a rename there needs the bench changed too.
- The comparison with 1.3 can't tell a caught mutant of 1.3 from one that 1.3 did not draw, since 1.3's sign-off
  table is no longer in the build folder. It does tell every 1.3 survivor, which is all that the new-survivor
  check needs.
