Release 1.3's RTL against release 1.1's
=======================================

Release 1.3 clocks each SRAM macro port through a clock gate of its own. The gate is opened by the port's select
(``cs``, and ``cs1`` for port 1 of ``u_fft.u_work_ram``) or by ``scan_en``. Apart from that, 1.3's RTL should behave
exactly as 1.1's does. The detector's gain fix is now part of ``rtl/crx_stf_detect.sv``, the new ``scan_en`` inputs of
four units only feed the gates, and synthesis leaves out the new assertions. ``make rtl-equivalence-1.3`` checks
this with the equivalence checker. Design 1 is the reference of 1.1's RTL, which is every file of ``rtl/`` at c154a42
with the detector's assertion and gain patches applied. Design 2 is the reference of 1.3's RTL, which is the file
list of ``design_1_3.json`` with the detector copy of ``make sources-1.3``. ``scan_en`` is held at 0 and all three
clocks are named. Registers are free, and the nine macros are black boxes compared at their input pins. The
references, jobs and reports are in ``build/1_3/rtl_eq``, and the check runs on four threads.

The checker reads word-level cells in design 1 only. 1.3's reference is therefore mapped to one-bit cells first,
with its 564 undefined bits set to 0 (Tools, section Notes). The checker also stops at the first difference and
leaves undecided every point that it has not reached, so we run it twice. The full run compares every point and
must fail at the ten macro clock pins and nowhere else. The tied run uses a copy of design 2 in which those ten pins
take their gate's clock input (``clk_core``) again, and it must prove every point equal. The macros' outputs are
free inputs of the check, so a macro's clock pin reaches no other compare point, and tying it changes nothing else.

The judge (``scripts/rtl_equivalence_judge.py``) reads both reports. It passes only when all of these hold:

- the full run is a refuted difference whose diagnosis names exactly the ten pins
- the tied run has a proof, with no point left out, open or undecided
- the point counts in both reports match the list taken from design 1

It writes ``runs/release_1_3/rtl_equivalence.txt`` and a verdict for every point in
``build/1_3/rtl_eq/check/verdicts.txt``.

Result
------

The target passed. From an empty folder it took 51 s. Of that time, the checker took 10.6 s for the full run and
23.8 s for the tied run, with at most 1.7 GB (later runs took up to 11.7 s and 27.4 s). The checker's verdicts
were::

   diagnosis: points that differ, with registers paired by name or behaviour (10): u_pfb.u_bank0.u_macro.clk0, ...
   Verdict: NOT-EQUIVALENT (exit 1)
   Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free (not paired one to one), assuming inputs
   held at constants: scan_en=0; ...; boxes, compared at their pins alone: 9

================================== ===== ===== ====== =========
Compare points                     Count Equal Differ Undecided
================================== ===== ===== ====== =========
Output bits                        92    92    0      0
Input pins of the nine macros      500   490   10     0
Input pins of 1.1's 26 clock gates 78    78    0      0
Total                              670   660   10     0
================================== ===== ===== ====== =========

1.3's ten SRAM gates have no partner in 1.1. The checker lists them as registers without a partner, and they are not
compare points. The eight unused ``clk1`` pins are tied low in both releases and compare equal. The first difference is at ``u_symbuf.u_bank0.u_macro.clk0`` in frame 1. There ``clk_core`` is high
and the select is low, so 1.1's pin is 1 and 1.3's is 0. Each of the ten pins is covered by its wrapper's clock
assertion, and each read port is also covered by its unit's read assertions:

================================ =================== =============== =================================
Point                            Wrapper             Clock assertion Read assertions of the unit
================================ =================== =============== =================================
u_pfb.u_bank0.u_macro.clk0       u_pfb.u_bank0       port0_clock     u_pfb bank_samples_read
u_pfb.u_bank1.u_macro.clk0       u_pfb.u_bank1       port0_clock     u_pfb bank_samples_read
u_fft.u_work_ram.u_macro.clk0    u_fft.u_work_ram    port0_clock     none (port 0 only writes)
u_fft.u_work_ram.u_macro.clk1    u_fft.u_work_ram    port1_clock     u_fft tone_data_read,
                                                                     operand_data_read
u_eq.u_chest_ram.u_macro.clk0    u_eq.u_chest_ram    port0_clock     u_eq chest_data_read
u_symbuf.u_bank0.u_macro.clk0    u_symbuf.u_bank0    port0_clock     u_symbuf capture0_read
u_symbuf.u_bank1.u_macro.clk0    u_symbuf.u_bank1    port0_clock     u_symbuf capture1_read
u_vit.u_surv_ram0.u_macro.clk0   u_vit.u_surv_ram0   port0_clock     u_vit surv_word0_read
u_vit.u_surv_ram1.u_macro.clk0   u_vit.u_surv_ram1   port0_clock     u_vit surv_word1_read
u_demap.u_deint_ram.u_macro.clk0 u_demap.u_deint_ram port0_clock     u_demap ram_data_read
================================ =================== =============== =================================

The bad input
-------------

``make rtl-equivalence-1.3-bad`` runs the same two jobs with 1.1's RTL taken without the gain patch. The full run's
diagnosis named 66 points. These were the ten pins and the data inputs of bits 0 to 6 of ``held_i`` and ``held_q``
in all four detectors. The tied run ended INCONCLUSIVE (exit 2) after 87 s, because "no relation between the
registers was found". Its diagnosis named the same 56 register bits. The judge failed with::

   FAIL more points differ than the ten macro clock pins: 56 more, u_stf0.held_i[0]:data, u_stf0.held_i[1]:data, ...
   FAIL tied run: INCONCLUSIVE (exit 2), not proved: no proof and no difference was found: ...
   FAIL tied run: more points differ than the ten macro clock pins: 56 more, u_stf0.held_i[0]:data, ...

The target passes only if the judge fails and every failure line is about these extra points or the missing proof.
Every extra point must also be a ``held_i`` or ``held_q`` bit of a detector.

Not covered
-----------

The check shows where 1.3 differs from 1.1, but it can't show that a gate has the right enable. We made a scratch
run in which the 512 x 32 wrapper's gate was enabled by ``we`` instead of ``cs``. It still passed the judge, with the
same ten points. The enables therefore rest on the assertions above, which synthesis leaves out of both designs. The
judge checks only that each label exists in the named module of 1.3's RTL. Note that the wrappers' clock assertions
fail once per port at the first clock edge in a four-state run (Unit testbenches on releases 1.3 and 1.1, section
Why eight runs fail on 1.3).

Only the first difference comes with a trace. The diagnosis names the other nine without replaying them. Shift mode
(``scan_en`` at 1) is not compared. Glitches on the gated clocks are not looked for, because the control rule is
off. 1.3's undefined bits are fixed at 0, so the check covers one value of each, while 1.1's stay free.
