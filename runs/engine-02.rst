engine-02: placed engine
========================

The engine of the current RTL, 17,093 cells after synthesis (5,077 registers),
with the six lanes of ``lane-04`` as blocks in two rows of three. The die is
603.072 x 286.470 um, larger than the planned 565 x 270 um because the lane is
188.8 x 125.8 um instead of 176 x 117 um.

============================ ==================
figure                       engine-02
============================ ==================
cells placed (without taps)  19,411
SLVT share                   1.7%
worst slack / total          +66.6 ps / 0
edges over capacity          2, tightest 95%
chains                       4 x 1,212 to 1,213 (clk), 222 (ring_clk)
bump sources                 144 VDD, 110 VSS points on M9
============================ ==================

The worst paths run from the merge FIFOs' read pointers to the column sums,
and along the running sum from one column to the next:

::

  Startpoint                                         Endpoint                          slack
  u_merge.u_column1.g_lane[0].u_fifo.read_pointer[1] u_merge.u_column1.out_sum[70]     66.56
  u_merge.u_column0.g_lane[0].u_fifo.read_pointer[1] u_merge.u_column0.out_sum[50]     71.49
  u_merge.u_column1.out_sum[74]                      u_merge.u_column2.out_sum[93]     72.71

The picture ``engine-02-place.png`` shows the spine logic gathered at the east
end of each lane column, where the contribution pins are, and the ring node in
the channel between ``u_lane_ypos`` and ``u_lane_zpos``.

The engine timed the lanes by their placed views (no clock tree), so paths
into and out of the lanes are estimates. Not checked yet: hold, the shift
mode's timing, the supply grid's drop, routing.
