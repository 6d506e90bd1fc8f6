signoff-lane-04: the lane signs off
===================================

``signoff run signoff/pwt_lane.toml`` on the lane of ``lane-08``, 29 minutes
on 8 threads:

::

  PASS  gatesim      20 of 20 items passed, 1550 s
  PASS  mutants      2 of 2 items passed, 1739 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS pwt_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The run before it (``signoff-lane-03``, the same layout, with ``--record``,
which wrote ``runs/signoff.csv``) failed only on a row of ``signoff/pending``:
the gate simulations had started to pass once the RTL's assertions waited for
the first reset, and a row under which nothing fails must go. The row and the
file were removed.

============================ ================ ==================
figure                       signoff-lane-04  limit
============================ ================ ==================
setup slack, SS              +38.0 ps         0
hold slack, FF               +2.7 ps          0
clock latency (mean)         191 ps
clock skew                   24.8 ps
port register skew           9.0 ps           45 ps
clock slew, TT               24.3 ps          60 ps
static IR drop               0.94%            1.0%
power                        89.1 mW
placed cells                 30,598           56,000
router violations            0                0
DRC                          no class beyond  50 of 247 windows
                             a stock block's
============================ ================ ==================

Hold has the least margin. Flat timing with the engine around the lane can
take a few ps from it; the flow's hold margin (5 ps) is the setting to raise
if the flat check misses.

Not checked by this run: antennas (the kit has none), DRC outside the 50
windows drawn, and IR drop with the engine's own drop added (the engine's
run covers its own 2%).
