lane-05: translator count after the clock tree
==============================================

``TRANSLATORS`` is chosen by the lane's placed count, which should come
nearest to 28,000 cells once scan, the clock tree, hold buffers and repair
are in (taps excluded). The placed counts of ``lane-03`` and ``lane-04`` left
the choice open, so both variants were taken on through the clock tree and
hold repair at the fast corner, on the current RTL and the same flow
settings. The one-translator lane was built from a copy of the package in
``build/pwt_lane_t1``.

=============================== ============= =============
figure                          1 translator  2 translators
=============================== ============= =============
cells after synthesis           24,192        28,055
registers                       6,763         7,309
lane (um)                       183.2 x 122.0 188.8 x 125.8
cells placed                    25,364        29,577
after the clock tree            25,794        30,499
clock buffers                   390           396
after hold repair               28,682        33,524
hold buffers                    2,739         3,124
worst setup slack, slow         +14.5 ps      +12.5 ps
worst hold slack, fast          +5.3 ps       +5.1 ps
distance from 28,000            +682          +5,524
=============================== ============= =============

One translator comes within 700 cells of the target and two overshoot it
by 5,500, so ``TRANSLATORS`` is now 1. A lane then needs 2,048 cycles a box.

The hold buffers are a larger share than planned. The memory inputs account
for about 350 buffered pins (mostly the banks' ``wdata_in``), and the scan
inputs of the flops for most of the rest (565 and 947 ``SI`` pins). In shift
mode a chain links flops on different clock leaves, and at the fast corner
the leaves behind clock gates come up to 30 ps ahead of the others, because
the tree is balanced at the slow corner only. The hold margin is 5 ps; at
10 ps the two-translator lane took 3,809 buffers.

Not checked here: routing, and the timing after extraction.
