engine-08: M7 at half the pitch over the lanes
==============================================

The engine of ``engine-07`` with the lanes' grid adding M7 straps between the
engine's own over each lane, so that over the lanes each rail has an M7 strap
every 2.7 um instead of 5.4 um, joined to the lanes' M6 straps and to M8.
No engine signal runs on M7 over a lane (0 um of M7 signal wire there in
``engine-07``), so the straps cost no routing. Built with ``make
pwt_engine.gds`` on 4 threads.

=================================== =============== ===============
figure                              engine-07       engine-08
=================================== =============== ===============
worst setup slack, slow (flow)      +21.0 ps        +11.6 ps
worst hold slack, fast (flow)       +12.0 ps        +12.1 ps
router violations                   0               0
own drop check, VDD / VSS           0.97% / 1.42%   0.81% / 0.93%
sign-off drop, ``--only power,ir``  2.56% / 2.42%   1.86%, worst rail
=================================== =============== ===============

Its whole sign-off (``signoff-engine-05``) was stopped after 25 minutes, with
every check up to the drop passed (the drop at 1.86%), when ``engine-09``
replaced this layout.
