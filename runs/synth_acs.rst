Synthesis: ACS_COUNT trials
===========================

Run ``make acs-trials`` at commit 2dfa38b, the first synthesis of the full RTL (ss_100C_1v60, 13.333 ns, registers
kept under their names, macros excluded from the count).

======== ======= ===================
ACS      cells   cell area (um2)
======== ======= ===================
8        67,480  613,420
16       68,259  617,022
32       69,356  622,851
======== ======= ===================

Every setting is far above the planned 37,000 cells, so ACS_COUNT is 8, the nearest. The decoder is a weak area lever:
its metric and staging registers dominate, and the staging shrinks as the unit count grows. The largest groups at
ACS_COUNT 8 are the four detectors (about 14,100 cells together), the filter bank (8,600), the equalizer (8,300), the
decoder (7,400) and the channel FFT (4,400).

The size stays open against the plan. The locked ceiling (1.5 times 74,000 cells) is met, and the floorplan is sized
from the synthesized area, so the core grew from the planned 2,916 x 1,944 um to 3,028 x 2,018 um. Cutting the
detectors' word widths is the largest saving left, at some cost in detection margin. It was not tried.

Later: the planned size was corrected to this count, 67,480 cells at ACS_COUNT 8, which the frozen RTL of 7450a2b also
synthesizes to. The group figures above were rounded and kept with no generator. ``make unit-sizes`` now gives the
cells of each unit from a synthesis that keeps the module borders and whose total equals the flat count
(``runs/unit_sizes.txt``): the four detectors have 16,383 cells together, the equalizer 8,947, the filter bank 7,908,
the decoder 7,096 and the channel FFT 4,332.
