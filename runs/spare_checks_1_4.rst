Spare cells in the project's checks
===================================

Release 1.4 lays groups of spare cells on 1.3's routed layout for later metal-only changes. Every spare is a
top-level instance whose name starts with ``spare_`` (``spare_g07_nand2``, ``spare_g07_dff``), and each group has a
tie cell (``spare_g07_tie``) whose LO net holds every input of the group, the spare scan flop's CLK, D, SCD and SCE
included. Outputs stay open. The sign-off command already skips constant clocks, but the project's own checks did
not know spares: two of them took a spare flop for a fault, the power and unit tables stopped on it, and the gate
check and the equivalence let it pass unseen. Each of the six now sets spares aside by that name and by nothing else,
so a name such as ``u_pfb.spare_g07_dff`` is no spare, and each still fails on any other register that is left
unclocked, unchained or uncounted (design review RS-3).

What each check sets aside
--------------------------

The six checks are the layout checks of a stitched stage (``flow/checks.tcl``), the floorplan and scan check
(``scripts/check_floorplan.py``), the clock gate check (``scripts/clock_gate_check.py``), the power tables
(``scripts/power_analysis.py``), the unit table (``scripts/unit_sizes.py``) and the inputs of the equivalence check
(``tools/equivalence_inputs.py``).

==================== ============================================ =====================================================
Check                Set aside                                    Line seen on the bad copies
==================== ============================================ =====================================================
layout checks        a spare's pins in the unclocked-register     ``unclocked: g07_dff/CLK``,
                     report, like the SRAMs' tied clk1 pins       ``unclocked: u_pfb.spare_g07_dff/CLK``
floorplan and scan   spare scan flops from the flops that must    ``FAIL: chains: 1 scan flops in no chain, first:
                     be chained (a spare found in a chain fails)  ['g07_dff']``, and the same with
                                                                  ``['u_pfb.spare_g07_dff']``
clock gates          spare flops from its new rule that no        ``g07_dff/CLK: register clock tied off on
                     register has a tied-off clock                spare_g07_tie_low``, and the same with
                                                                  ``\u_pfb.spare_g07_dff/CLK``
power tables         spares from the units, in a row              ``register g07_dff (sky130_fd_sc_hd__sdfxtp_1)
                     ``spare cells`` of the unit table            carries no unit in its name``
unit table           spares at the top, in a row of their own     ``unit sizes: 67481 cells with module borders
                     and out of the comparison with the flat      against 67480 flat``, on both copies
                     synthesis
equivalence inputs   unused spares, from the netlist copy (a      exit 1 (a difference) with irq in the log, on the
                     spare whose output is read stays and is      copy with a spare in use
                     compared)
==================== ============================================ =====================================================

The gate check passed the copies with spares even before this change, because it looked only at clock gates and
SRAM clock pins. It now also checks every register's clock pin, so that a register held by a tie cell (through
buffers and inverters, as for the SRAM pins) fails unless it is a spare. Its output on layouts without spares is
unchanged.

The equivalence checker accepts the spare flops as they are. Its registers are free, not paired, and a register
that nothing reads is no difference. The stitched copy with spares was proved equal with them left in (12,468
registers on the netlist's side against 12,466), and so was the ``g07_dff`` copy. The job file can leave cells out
only by their library cell, not by instance: an instance name there changed nothing, and the scan flop's cell
dropped every scan flop and was refused (exit 3). The spares are therefore left out of the netlist copy by name, and
only when nothing that stays reads their outputs, since a metal-only change puts spares into use. The bad input for
the equivalence is such a change, with ``spare_g07_inv`` placed in front of the irq port.

Inputs
------

``make spare-inputs`` writes the copies to ``build/spare_checks/inputs``. It takes release 1.3's stitched and routed
layouts and adds two groups of five cells (conb_1, sdfxtp_1, nand2_2, inv_2, buf_2), g07 near (600, 1100) um and g08
near (1300, 1250) um. In the routed layout each group is placed over the nearest run of fillers long enough for it,
and those fillers are removed. The stitched layout gets the same places. The copies are:

- ``good``, which has the two groups as laid
- ``prefix``, in which ``spare_g07_dff`` is renamed ``g07_dff``
- ``nested``, in which ``spare_g07_dff`` is renamed ``u_pfb.spare_g07_dff``
- ``used``, which is a netlist only: ``spare_g07_inv`` drives irq from irq's former driver

The power table reads a sign-off run of the ``good`` routed copy with power alone, made in release 1.3's clone with
its own configuration and bench. The ``prefix`` power run is that run with the flop renamed in its tables. The unit
table needs a synthesis that keeps the module borders, which only release 1.0's flow has (``make release-1.0
RELEASE_TARGETS=unit-sizes``), so the spares are added at the top of that netlist.

``make spare-checks`` runs every check on ``good`` and must pass. ``make spare-checks-bad`` must see each check fail
on ``prefix`` and ``nested`` with the lines above (the power table on ``prefix`` alone, since ``u_pfb.spare_g07_dff``
rightly counts in u_pfb), and the equivalence fail on ``used``.

Runs
----

Both targets were run at 4 threads with ``SPARE_RELEASE_1_3`` and ``SPARE_RELEASE_1_0`` set to clones of 91382b8 and
47fa0a5 in ``build/spare_checks``. ``make release-1.3`` had not been run on this machine. The 1.3 clone got its
synthesis from ``make synth-1.3`` (63,287 cells, 507 clock gates, as released) and its stitched and routed layout from
the development build of 1.3, whose GDS gave the release digest e37f2713. ``make unit-sizes`` in the 1.0 clone gave
``runs/unit_sizes.txt`` unchanged.

``make spare-checks`` passed in 9 min 43 s, of which the power run took about 9 minutes, and in 34 s once that run
was in place. Some lines from its log:

.. code-block:: text

   stitch, func mode: 0 faults
   stitch, shift mode: 0 faults
   2 spare flops set aside
   utilization 48.3%; 25941 passed, 0 failed
   spare flops with their clock tied off: 2
   clock gates: 599, test enable on scan_en: 599, behind another gate: 0, SRAM gates: 10
   spare_*          (spare cells)             10       2    0.0%       0
   spare cells: 10 left out of the check, 0 in use and compared
   Verdict: EQUIVALENT (exit 0)
   spare cells          10   0.000       0.000          0.000   0.000    0.000   0.000
   total            530793  13.761      14.618          9.666  57.833    0.127  95.877

``make spare-checks-bad`` passed in 1 min 34 s with ten failures seen, each with its own line. On ``used`` the copy
kept the inverter (``spare cells: 9 left out of the check, 1 in use and compared``), and the check ended with exit 1
and the difference at irq.

============================== ================================== ================================ ========================
Check                          ``good`` before                    ``good`` after                   1.3 without spares
============================== ================================== ================================ ========================
constraints and unclocked      2 faults (``spare_g07_dff/CLK``,   0 faults, both modes             0 faults, both modes
registers, stitched            ``spare_g08_dff/CLK``), both modes
floorplan and scan chains      1 failed: 2 scan flops in no chain 25,941 passed, 0 failed          25,941 passed, 0 failed
clock gates, routed netlist    pass                               pass, 2 spare flops counted      output unchanged
power by unit                  stopped: register                  95.877 mW, spare cells 10 cells, equal to
                               ``spare_g07_dff`` carries no unit  0.000 mW                         ``runs/release_1_3/power``
unit sizes                     stopped: 67,490 cells against      67,480 in units, 10 spares       equal to
                               67,480 flat                                                         ``runs/unit_sizes.txt``
equivalence, stitched          EQUIVALENT with spares compared    EQUIVALENT, 10 spares left out   net.v unchanged,
                               as unread registers                                                 EQUIVALENT
============================== ================================== ================================ ========================

For 1.3 without spares the new scripts were run beside those of the previous commit on the same inputs. The
constraint checks gave 0 faults in both modes on 1.3's stitched database, the gate check's output was byte for byte
the same on the stitched and routed netlists, and the power tables by class and unit, and their comparison with 1.1
and 1.2, were equal to those of run release-1.3. The equivalence copy of the stitched netlist was the same file.

Weak points and what was not checked
------------------------------------

- The copies are text edits of 1.3's layout, not 1.4's. The spares' tie nets are not routed, and part of a filler run
  is left empty. 1.4's routed layout had no spares yet when these ran. Its REVISION change, with 32 tie cells,
  passes the gate check's new register rule, with the same output as before.
- The ten spares add 38 pW of leakage, so their row in the power table reads 0.000 mW.
- An escaped name ``\spare_x`` counts as the plain ``spare_x``, which is the same Verilog name.
- The gate check's register rule and the equivalence copy know register clocks and cell outputs by the library's pin
  names (CLK, CLK_N, GATE, GATE_N; X, Y, Q, Q_N, LO, HI, GCLK, COUT, SUM).
- The equivalence does not fail on ``prefix``. A register that nothing reads passes under free registers, so an
  unread register outside the spares is left to the layout checks above.
- The constraint checks read the stitched copy from DEF through the new ``CHECK_DEF``, and 1.3's flow reads its
  database, so the two paths were compared on 1.3's stitched layout (0 faults in both).
