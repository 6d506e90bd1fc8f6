signoff-engine-03: the engine on the heavier mesh
=================================================

``signoff run signoff/pwt_engine.toml --record`` on ``engine-06``, in 65
minutes on 8 threads. Every check of the layout passed but the static drop:
slack (45 items, hold included), clocks, electrical, routing, LVS, DRC,
levels with the signed-off lane, power and gate simulation. The verdict was
SIGNOFF FAIL only because the run read the pending list of
``signoff-engine-01``, whose rows for power, DRC and the record no longer
had anything under them:

::

  FAIL  drc      fail pending/*: nothing fails under the pending row pwt_engine:drc: remove the row
  FAIL  record   fail pending/*: nothing fails under the pending row pwt_engine:record: remove the row
  SIGNOFF FAIL pwt_engine (not signed off): 26 passed; failed: power, drc, record; open: ir

``signoff/pending`` now holds the drop alone.

============================ ================== ==================
figure                       signoff-engine-02  signoff-engine-03
============================ ================== ==================
setup slack, slow            +17.9 ps           +12.7 ps
hold slack, fast             -5.5 ps            +6.3 ps
clock latency (mean)         511 ps             507 ps
port register skew           13.3 ps            16.2 ps
clock slew, typical          26.5 ps            23.8 ps
static IR drop, VDD          7.36%              4.95%
static IR drop, VSS          6.56%              4.01%
drop at the engine's cells   2.5%               1.9%
power                        536 mW             536 mW
cells, all levels            179,347            179,347
============================ ================== ==================

The drop is worst at the nodes where the analysis feeds each lane's 89 mW.
The heavier mesh took a third off it, and the engine's own cells are now
within the 2.0% share, but the lanes' nodes are not. The next steps are more
feed points for the lanes' M6 straps (every M7 strap over a lane joins every
strap it crosses already) or a bump pitch under the lanes that the chip
plan would have to grant; neither was tried.
