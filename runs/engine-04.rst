engine-04: the engine for sign-off
==================================

The engine of the current RTL (17,695 cells after synthesis, 5,077
registers, ``FAx1`` kept out) with the six lanes of ``lane-07`` as blocks,
taken to GDS: placement, clock tree, hold repair, global and detailed route,
repair with extracted parasitics, fill, and the GDS merged with the lane's.
The die is 594.000 x 282.690 um.

=================================== ==================
figure                              engine-04
=================================== ==================
cells placed, after the tree        19,879
hold buffers before routing         930
hold buffers after routing          66
cells (without taps and fill)       21,506 (ceiling 30,000)
SLVT share                          2.7%
edges over the adjusted capacity    2, both with free tracks
router violations                   0
worst setup slack, slow (flow)      +26.6 ps
worst hold slack, fast (flow)       +5.1 ps
engine registers, slow              497 to 532 ps after the clock pin
lane clock pins, slow               278 to 296 ps
=================================== ==================

The lanes' views carry 211 ps of insertion delay at the slow corner, and the
tree builder delayed the engine's registers by that much against the lanes'
pins, so the lanes' registers sit within about 30 ps of the engine's. The
port registers of the merge FIFOs, where ``engine-03`` needed 3,244 hold
buffers, needed few.

The slowest paths before the repair after routing were the running sum from
one merge column to the next (195 um, one cycle) and the lanes' chain inputs
in the upper row, which run 250 um from the south edge with half a period in
``func``:

::

  Startpoint                                Endpoint                            slack (global route)
  scan_in[16] (input port)                  u_lane_zpos/scan_in[0]              -27.5
  u_merge.u_column1.out_sum[19]             u_merge.u_column2.out_sum[36]       -19.3

Both met after the repair on extracted wires. The whole sign-off of this
layout is ``signoff-engine-01``.
