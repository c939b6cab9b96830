Power of release 1.3
====================

Release 1.3 draws 95.877 mW at the testbench workload by the sign-off power check on its routed layout, against
the 100 mW goal of its configuration (run release-1.3). Release 1.2 drew 109.057 mW and 1.1 120.992 mW. The full
tables by class and unit are in ``runs/release_1_3/power_compare.txt`` (``make power-1.3``), from the sign-off
run's own power table at tt_025C_1v80 and the specification's 6 mW for each SRAM.

=============== ======== ======== ======== ==========
Class, mW       1.1      1.2      1.3      1.2 to 1.3
=============== ======== ======== ======== ==========
clock           14.791   13.289   13.761   +0.472
sequential      24.837   14.456   14.618   +0.162
combinational    9.665    9.619    9.666   +0.047
macro           71.698   71.693   57.833   -13.860
total           120.992  109.057  95.877   -13.180
=============== ======== ======== ======== ==========

Levers against the analysis
---------------------------

The analysis before the change (``runs/power_1_3_analysis.rst``) put the SRAM clock enables at 13.854 mW of
clock-pin power on deselected cycles, or 13.779 mW net of the gates, and the 51 banks left ungated at 0.296 mW.
The figures below are the project's own split of the sign-off power tables of release-1.2 and release-1.3 by
cell:

=================================================== ============ ===========
Item                                                Estimate mW  Measured mW
=================================================== ============ ===========
SRAM macros' clock pins                             -13.854      -13.861
the ten SRAM gates                                  +0.075       +0.036
their ``clock_sram`` buffers, against 1.2's                      +0.330
51 banks left ungated                               -0.296       not separable
=================================================== ============ ===========

The SRAM lever came in as estimated at the pins, and its gates cost half the 8 uW a gate that the analysis
charged. Their buffers cost 0.33 mW more than 1.2's: each is a ``clkbuf_16`` that drives up to a millimetre of
wire from its quarter driver on every core edge, where 1.2's ``clkbuf_4`` sat at the pin (``runs/clock_1_3.rst``
gives the reason). The rest of the change is the tree's, by cell: the 589 inferred and unit gates against 1.2's
643 drew 0.55 mW less and the group and gate drivers 0.23 mW less, the other clock buffers and delay cells 0.93 mW
more, with the copies of the unit gates, the leaf buffers of the 386 registers that went back to their taps and
the new placement, and the flops 0.17 mW more. The ungated banks' share can't be told apart from the placement's
in these figures.

Weak points
-----------

The macros' 6 mW each from the specification is a fixed figure, so the macro class moves only with the clock pins,
and the pins' energy comes from the kit's typical views alone. The split by cell above is the project's own reading
of the two sign-off power tables; the sign-off command reports only the total.
