Clock trees of release 1.3
==========================

Release 1.3 adds ten SRAM clock gates to 1.2's tree and has to win back 1.2's insertion margin, which was 29 ps to
the 3.5 ns cap at ss, to at least 100 ps. Each trial below ran ``make recover-1.3`` (8 threads) from the stage
that changed. Figures are clk_core at ss_100C_1v60, from the CTS stage's estimates and from the recovery stage's
extracted wires, midway between the early and the late derate. Release 1.2 had 3.102 to 3.471 ns
(``runs/release_1_2/clock_report.txt``).

== ============================================================ ============= ============== ======================
#  Tree                                                         CTS estimate  routed         note
== ============================================================ ============= ============== ======================
a  SRAM gates at their pins on the taps' nets, in place of the  3.14 to 3.47  3.08 to 3.46   taps with SRAM gates
   ``clock_sram`` buffers (558 gates)                                                        0.3 ns slower
b  a ``clkbuf_8`` at the tap drives the wire to the gate (526   3.05 to 3.84  -              SRAM pins up to 0.55 ns
   gates)                                                                                    late
c  a ``clkbuf_16`` beside the tap's quarter driver instead      2.99 to 3.53  3.14 to 3.47   decoder metric copy sets
                                                                                             the floor
d  unit gates copied at 300 registers (507 gates)               3.03 to 3.35  3.25 to 3.69   route ECO windows climb
                                                                                             with the moving mean
e  unit gates copied at 150 registers, ECO windows held to the  3.06 to 3.38  3.10 to 3.45   one group re-padded, one
   mean before its changes                                                                   gate driver downsized
f  recovery keeps late groups and drivers as they are           3.06 to 3.38  3.08 to 3.39   the tree as built now
== ============================================================ ============= ============== ======================

What decides the tree
---------------------

An SRAM gate adds about 0.35 ns at ss between its clock pin and the macro pin. In trial a the gates took the
place of 1.2's ``clock_sram`` buffers at the macro pins, hung on their taps' nets, and the pins still arrived in
their window. But a tap then drove up to 1.5 mm of wire to three gates (``clock_tap_0`` to the filter banks and a
symbol buffer bank), which the tree builder never saw, since the pins stay off the taps while it works. That tap's
own registers came 0.3 ns later than the rest, and every other branch was padded up to them. Moving the long wire
behind a buffer at the tap (trial b) freed the tap, but the buffer and the gate together came after the tap's own
tree, and the decoder's survivor memories arrived 0.55 ns after the register mean. So the gate's buffer now stands
beside the quarter driver that feeds the tap (trial c, ``flow/cts.tcl``), where the branch starts about 0.5 ns ahead
of the tap and the pin's delay cells bring it to 0.05 ns before the register mean.

The latest unpadded branch sets the clock, since every other branch is padded up to it. In trial c that was a copy
of the decoder's metric gate, 592 registers with a tree one stage deeper than any tap's. With copies of at most 300
registers (trial d) the CTS stage's estimate fell to 3.35 ns, but on the routed wires the first detector's detect
gate, 281 registers, came out 0.19 ns over the register mean. The route stage's clock ECO then raised the padded
branches toward it, and as it measured each window against the register mean that its own changes kept raising,
the whole clock climbed to 3.69 ns. The ECO now measures the register branches against the mean as it stood before
its changes (``flow/clock_eco.tcl``), and unit gates with more than 150 registers are copied, which splits the
detectors' line and detect gates and the FFT engine's datapath gate as well (``flow_1_3/gate_banks.tcl``, 18
copies in all).

Trial e left two late spots in the recovery stage (``flow_1_2/clock_groups.tcl``). A gate driver taken down to
``clkbuf_8`` for power left its groups, which had no delay cell to lose, 0.1 ns over the register mean, and a
group that lost a delay cell for being late gained a ``clkbuf_2`` back for being early, whose delay on the estimates
came out 0.11 ns short. Both are now barred, and the latest sink moved from 3.448 to 3.393 ns.

Result
------

The tree of trial f is the one of release 1.3's layout, from the recovery stage of ``make recover-1.3``::

  func_ss_100C_1v60 clk_core sinks 11175  insertion 3.080 to 3.393 ns  skew 0.312 ns  register mean 3.295 ns
  func_ss_100C_1v60 rx_clk   sinks   482  insertion 1.074 to 1.155 ns  skew 0.081 ns  register mean 1.146 ns
  func_ff_n40C_1v95 clk_core sinks 11175  insertion 1.138 to 1.309 ns  skew 0.171 ns  register mean 1.227 ns

The ten macro pins arrive 0.052 to 0.157 ns before the register mean at ss and 0.043 to 0.088 ns at ff. The sign-off
figures and the clock report of the released layout are in ``runs/release_1_3.rst``.

Weak points
-----------

The margin is 107 ps on this layout, and trials on other placements moved the latest branch by up to 0.2 ns, so a
new placement can lose it. The detectors' and the FFT engine's unit gates are copied by register count alone, not by
where their registers lie. The gate drivers still have no tree of their own. The SRAM gates' buffers add a load to
the quarter nets, which the trunk's timing carries.
