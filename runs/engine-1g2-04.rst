engine-1g2-04: the grade's engine with 24 ps of hold margin
===========================================================

Two sign-offs of the grade's engine read hold at FF 9.8 and 11.3 ps below the
layout tool (``engine-1g2-02``, ``-03``), and on the worst path of ``-03`` the
difference is the extraction of the capture clock: the layout tool itself
reads 14.5 ps less with the sign-off's parasitics than with its own. The
flow's extraction serves the 1.1 GHz grade as well, so it stays, and the
grade's engine keeps 24 ps of hold margin (``ENGINE_HOLD_MARGIN``), enough
for 5 ps at sign-off with the largest difference seen and 4.5 ps more.
Built by ``make pwt_engine_1g2.gds pwt_engine_1g2.views`` at 8 threads.

=================================== ================ ================
figure                              engine-1g2-03    engine-1g2-04
=================================== ================ ================
hold margin in the flow             16 ps            24 ps
cells (without taps and fill)       23,728           27,672
SLVT share                          2.7%             2.0%
setup after global route (flow)     +12.2 ps         +10.1 ps
edges over the adjusted capacity    6                4, all with free
                                                     tracks
setup, routed (flow)                +24.5 ps         +21.4 ps
hold, routed, fast (flow)           +16.0 ps         +24.1 ps
router violations                   0                0
=================================== ================ ================

The margin costs 3,944 hold buffers, which take the engine from 22,568 cells
at a 12 ps margin to 27,672, under its ceiling of 30,000 but well over the
22,000 planned. The sign-off is the engine's third run in
``signoff-1g2-01``.
