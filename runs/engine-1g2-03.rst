engine-1g2-03: the grade's engine with 16 ps of hold margin
===========================================================

The sign-off of ``engine-1g2-02`` read its hold at FF 9.8 ps below the
layout tool's (+2.1 against +11.9 ps), on a broadcast register's path into
``u_lane_xneg/bc_data[37]``, where the lane's fast view asks for about
98 ps of hold after its clock pin. Release 1.1 had a gap of 6.2 ps, which its
12 ps margin was set from. With the same lane view and extraction rules the
flow cannot see the difference, so the grade's engine takes 16 ps of margin
(``ENGINE_HOLD_MARGIN`` in its settings) for at least 5 ps at sign-off with
1 ps to spare. Hold repair reran from the tree on, at 8 threads.

=================================== ================ ================
figure                              engine-1g2-02    engine-1g2-03
=================================== ================ ================
hold margin in the flow             12 ps            16 ps
cells (without taps and fill)       22,568           23,728
SLVT share                          2.6%             2.7%
setup after global route (flow)     +16.8 ps         +12.2 ps
edges over the adjusted capacity    3                6, all with free
                                                     tracks
setup, routed (flow)                +27.4 ps         +24.5 ps
hold, routed, fast (flow)           +11.9 ps         +16.0 ps
router violations                   0                0
=================================== ================ ================

The 1,160 extra cells are hold buffers. At sign-off (the engine's second run
in ``signoff-1g2-01``) hold at FF was +4.7 ps, now between two broadcast
columns (``u_broadcast.g_column[1].beat[128]`` into ``g_column[2]``), 11.3 ps
below the flow. A timing session of this layout in the layout tool gave
that path +19.1 ps with the flow's own extraction and +4.6 ps with the
sign-off's FF parasitics: the capture register's clock, behind the column's
clock gate, arrives 11 ps later with the sign-off's. ``engine-1g2-04`` keeps
24 ps of margin.
