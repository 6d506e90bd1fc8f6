lane-03: one translator
=======================

To give the choice of ``TRANSLATORS`` a placed count on each side, the lane
was also built with one translator, from a copy of the package in the build
folder, on the same RTL as ``lane-04``. The one-translator run placed with
all routing layers counted for room, the two-translator figures are those of
``lane-04``.

============================ ============= =============
figure                       1 translator  2 translators
============================ ============= =============
cells after synthesis        24,259        28,021
registers                    6,763         7,309
lane (um)                    183.2 x 122.0 188.8 x 125.8
cells placed (without taps)  25,598        29,625
SLVT share                   3.2%          7.0%
worst slack                  +59.0 ps      +51.2 ps
============================ ============= =============

Against the target of 28,000 placed cells, two translators are 1,625 over and
one is 2,402 under at this stage. The clock tree and the hold buffers of the
memory inputs (about 840 timed inputs) are still to come and will add cells to
both, which favours one translator once they are in. The one-translator lane
halves the throughput (2,048 cycles a box). The count after the clock tree was
not measured.
