engine-1g2-02: the engine of the 1.2 GHz grade
==============================================

The engine of the grade around the grade's lane, built by ``make
pwt_engine_1g2.gds pwt_engine_1g2.views`` at 8 threads. Synthesis ran against
the grade's constraints: ``clk`` at 833 ps with the top budgets kept absolute
(410 ps for the multipole input, 455 ps for the local output), so the paths
from and to the engine's pins lost 76 ps each, and the reset and ring
crossing bounds at one core period. The floorplan took the outline and the
lanes' places of release 1.1 as given (``ENGINE_OUTLINE``,
``ENGINE_LANE_PLACES``), and the clock trunk, channels and spine are as in
``engine-11``.

``engine-1g2-01`` was the first build, around ``lane-1g2-01`` with the 1.1 GHz
grid (M7 at 2.7 um over the lanes), commit ``7350dc2``. It was not signed
off, because the lane's drop had already failed. ``engine-1g2-02`` is built
around ``lane-1g2-02`` with the grade's grid of ``grid-1g2-01`` (M7 at
2.16 um over the lanes), inputs of commit ``4a0356d``.

=================================== ================ ================ ================
figure                              engine-11        engine-1g2-01    engine-1g2-02
=================================== ================ ================ ================
clock                               909 ps           833 ps           833 ps
synthesized cells                   17,760           18,077           18,077
cells (without taps and fill)       22,337           22,594           22,568
SLVT share                          2.8%             2.6%             2.6%
setup after placement (flow)        +82.1 ps         +76.1 ps         +74.5 ps
setup after global route (flow)     +62.9 ps         +14.3 ps         +16.8 ps
edges over the adjusted capacity    5                2                3
setup, routed (flow)                +76.1 ps         +27.5 ps         +27.4 ps
hold, routed, fast (flow)           +12.1 ps         +11.9 ps         +11.9 ps
router violations                   0                0                0
=================================== ================ ================ ================

The worst setup paths of the routed engine are now in the merge tree, from a
column FIFO's read pointer into the column's sum (``u_merge.u_column1``,
``out_sum[124]``, +27.4 ps in the flow, +33.8 ps at sign-off). The port
paths keep more: at sign-off the worst output, ``le_tx_up``, has +113.8 ps.
The clock trunk is unchanged: the lanes' pins are reached at 279 to 284 ps
and the register tree is balanced to their registers, and the flat clock
check at 833 ps passes (``make checks-1g2``).

At sign-off (``signoff-1g2-01``) this layout passed timing, clocks and drop
(1.82% / 1.28% against 2.0%), but its hold at FF was +2.1 ps, below the 5 ps
that a metal-only change needs. ``engine-1g2-03`` takes the flow's hold margin
from 12 to 16 ps. Picture: ``engine-1g2-02-route.png``.
