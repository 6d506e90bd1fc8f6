lane-02: tie cells in the bank channel
======================================

The congestion estimate of the placed lane found 285 global-route edges over
capacity, 236 of them on M6, and the tightest spot at (155.0, 114.0) um, the
top of the bank channel:

::

  Layer  Resource  Demand  Usage (%)  Max H / Max V / Total Congestion
  M2     439649    55465   12.62%     1 / 0 / 19
  M4     469967    126935  27.01%     1 / 0 / 30
  M6     223922    45961   20.53%     1 / 0 / 236
  Tightest area (155.0, 114.0) (157.3, 116.3) um: 113%; 0.3% of the die above 100%

The nets there were the banks' write masks. The wrapper ties them high, and
repair gave each of the 320 memory pins a tie cell of its own. The channels
hold no rows, so those cells stood at the channel's ends and their wires ran
along the top of the channel on M6.

The floorplan now gives each memory one tie cell per value, at the foot of
its pin edge, and keeps it and its net out of repair (``flow/macro_ties.tcl``).
The mask pins then share one short wire along the pin column.

======================== ============ ===========
figure                   before       after
======================== ============ ===========
edges over capacity      285          3
tightest area            113%         102%
worst slack              +47.9 ps     +49.5 ps
======================== ============ ===========

The RTL changed between the two runs (28,208 and 28,049 cells after
synthesis), which accounts for some of the difference in cell count.
