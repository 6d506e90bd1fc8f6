Floorplan and clocking
======================

The engine is six copies of the hardened lane in two rows of three, with the
broadcast, the merge tree, the output link and the ring node on a horizontal
spine between the rows. Each lane turns its port edge to the spine. The upper
row (``u_lane_xpos``, ``u_lane_ypos``, ``u_lane_zpos``) stands as drawn, and
the lower row (``u_lane_xneg``, ``u_lane_yneg``, ``u_lane_zneg``) is mirrored
about the x axis, so that every lane keeps the same pin order along the spine.
The lane routes signals and power on M1 to M6 and the engine on M1 to M7; M8
and M9 carry power only.

The scripts in ``flow/`` compute everything below from the synthesized
netlist and the kit's LEF files, and find memories, lanes and ports by query
(master and instance name, port prefix). Sizes given here are those of run
``lane-07`` and ``engine-04`` in ``runs/``.

Lane
----

Outline
~~~~~~~

The lane is a 3:2 rectangle sized for 46% starting utilization, counting the
standard cells (with every flop already a scan flop) and the memories over
the core area. The core keeps 1.08 um (four rows) from the die edge.

================================== ================
quantity                           lane-07
================================== ================
cells after synthesis              26,940
standard-cell area, scan flops in  4,748 um2
memory area (11 macros)            5,571 um2
core area at 46%                   22,433 um2
die                                185.760 x 123.930 um
================================== ================

The die is the root of (w - 2.16)(w / 1.5 - 2.16) = 22,433 um2, with the
height rounded up to whole rows. The macro band needs at least 169.6 um of
core width (three table pairs of 43.44 um, two gaps of 1.08 um, the bank
group of 32.72 um and four halos), so a netlist under about 20,000 cells
would no longer set the width.

Memories
~~~~~~~~

All memory pins lie on one edge, on M4, with the clock pins at its north end.
A memory drawn unmirrored has its pins on the west; mirrored (MY) on the east.
The band fills the north edge, so the rows under it stay whole and take the
logic, and the pins of each table pair face one channel.

================= ======================== ============ ===========================================
memories          place                    orientation  reason
================= ======================== ============ ===========================================
``u_conv0``,      north edge, west end     MY, R0       read by the conversion engine, which
``u_conv1``                                             sits below them at the west end
``u_factor0`` to  north edge, next east,   MY, R0       each translator reads factor words every
``u_factor3``     pairs (0, 1) and (2, 3)               second cycle; translators sit below
``u_bank0``,      east end, left column,   R0           pins face the accumulator update and the
``u_bank1``       upper and lower                       crossbar in the west
``u_bank2``,      east end, right column,  R0           pins face the channel between the
``u_bank3``       upper and lower                       columns
``u_stage``       under the band between   MY           written by the conversion engine, read
                  the conversion and                    by both translators to its east
                  factor tables
================= ======================== ============ ===========================================

Each table pair faces a 10 um pin channel, and the right bank column a 16 um
channel between the columns. The left column turns its pins to the logic in
the west. When both columns faced the channel, the update logic was still
placed west of the left column, and 374 bank nets crossed that column on M6,
the only horizontal layer over a memory, which overflowed global routing
(run ``lane-06``). The bank columns are 71.5 um tall against the band's 42 um,
so they reach below the band. The gap between the left banks is 4.32 um and
holds no rows, a passage on M2 and M4 for the right column's buses.

The channels hold no rows and a placement blockage, and every memory has a
1.08 um halo without rows, so hold buffers and other logic stay below the
band. Below the mouth of each channel a soft placement blockage 4.32 um high
keeps the cells sparse where the channel's wires fan out. A strip of 0.6 um
along the right column's pin edge carries no M3 or M5 routing: the wires
that run down the channel had taken those tracks and left the pins no way in.
Macros sit on the site grid in x and on the M4 track grid in y, so their pins
are on track.

The banks' write masks are tied high by the wrapper. Each memory gets one tie
cell per constant value, placed at the foot of its pin edge and kept out of
repair; a tie cell for each of the 320 pins had crowded M6 at the top of the
bank channel (run ``lane-02``).

Pins
~~~~

Every signal pin stands on the south edge on M5, 0.024 x 0.432 um, at a
pitch of 0.48 um. From west to east:

=================== ======================================== =============
group               ports                                    x (um)
=================== ======================================== =============
broadcast           ``bc_valid``, ``bc_first``,              4.6 to 67.0
                    ``bc_data[127:0]``, ``bc_credit``
register bus, strap ``cfg_*``, ``lane_id``, ``clk`` in the   71.5 to 114.7
clock, reset, test  middle, ``rst_n``, ``scan_*``,
                    ``test_mode``
contribution        ``lc_valid``, ``lc_data[127:0]``,        119.2 to 181.1
                    ``lc_credit``
=================== ======================================== =============

The lower row's mirror keeps x, so the order along the spine is the same in
both rows.

M6 reservation
~~~~~~~~~~~~~~

M6 runs horizontally on a 0.064 um pitch, with tracks at 0.016 + 0.064 k um
from the lane's origin. The lane's M6 grid has a period of 90 tracks
(5.76 um). In every period the first 30 tracks (a group 1.888 um high, from
track 90 p to 90 p + 29) carry no lane wiring and no power: a routing
obstruction on M6 covers them across the whole die, memories included. The
supply straps sit in the other 60 tracks.

For example, the lowest three groups cover y = 0 to 1.888, 5.760 to 7.648
and 11.520 to 13.408 um, and the first VDD and VSS straps are centred at
2.896 and 4.816 um.

In the engine the groups of both rows must fall on one grid. An upper lane at
y0 has its groups at y0 + 5.76 p. A lower lane mirrored with its top at y1 has
them at y1 - 1.888 - 5.76 p. The spine is therefore 6 x 5.76 - 1.888 =
32.672 um high, and the lower row's top lies at 0.032 um modulo 0.064, so that
its tracks fall on the engine's tracks too.

Power grid
~~~~~~~~~~

========= ================================ ==================================
layer     shapes                           joins
========= ================================ ==================================
M1, M2    0.018 um rails on every row      cells
M5        0.12 um straps, 5.4 um pitch     M2 rails, M6 straps
M5 over   0.12 um straps, 2.16 um pitch    the memories' M4 supply pins, each
memories                                   within 1.1 um of a strap
M6        0.288 um straps, one VDD and one M5 straps; the lane's supply pins
          VSS in each 5.76 um period
========= ================================ ==================================

An M4 supply pin of a memory is at most 2.9 um from an M6 strap, since the M6
straps cross the memories in every period.

Scan
~~~~

Plain flops become muxed-D scan flops (``SDFHx``) after the floorplan, with
``scan_en`` on their shift enable. After a first global placement the flops
are cut by x into four strips of equal count, one chain each
(``scan_in[c]`` to ``scan_out[c]``). A chain walks up the west half of its
strip in rows that turn at each end and down the east half, so it starts and
ends near the port edge. The scan flops have only QN, so a chain inverts at
every flop. Repair builds the buffer tree of ``scan_en``.

Lane clocking and budgets
~~~~~~~~~~~~~~~~~~~~~~~~~

The lane has one clock, ``clk``, 909 ps in ``func`` and 10 ns in ``shift``,
with 27 ps of setup and 8 ps of hold uncertainty, 5% derates on cells and
nets and 10% on the memories' typical-only views. Every input is registered
right inside its pin and every output comes from a register, so each boundary
path is an engine register, spine wire and a lane register. The budget splits
one period between the two sides. Delays below are at the slow corner with
the late derate.

===================================================== ========
part of a boundary path                               ps
===================================================== ========
engine register clock to output (DFFHQNx2)            64
spine wire, up to 60 um with two BUFx4                95
clock skew between engine and lane registers          30
outside the lane                                      189
input buffer, wire to the pin register, setup         70
inside the lane                                       70
period less setup uncertainty                         882
===================================================== ========

With 620 ps to spare, each side gets about half of the period: 450 ps outside
in ``func``, which leaves the lane 432 ps inside. In run ``lane-07`` the
worst input used 64 ps of it (``lc_credit``, through its port buffer) and the
worst output left 231 ps after the clock (``scan_out[0]``).

============= ==================== ==================== ===================
mode          input delay (ps)     output delay (ps)    drive and load
============= ==================== ==================== ===================
``func``      max 450, min 25      max 450, min 0       BUFx4 LVT, 10 fF
``shift``     max 4000, min 25     max 4000, min 0      BUFx4 LVT, 10 fF
============= ==================== ==================== ===================

The minimum input delay is the engine register's fastest clock to output
(31 ps at the fast corner, less the early derate). The load is about 50 um of
spine wire and a register's pin. Delays count from the lane registers' mean
clock arrival (``at_mean_arrival``).

The register bus (``cfg_*``), the strap ``lane_id`` and ``rst_n`` are
registered at the pin like the streams, so they take the same budget and need
no exception. ``scan_en`` and ``test_mode`` change only while the clocks stand
still between shift and capture, so each mode holds them at its value by case
analysis: 0 in ``func``, 1 in ``shift``.

At 833 ps (the 1.2 GHz grade) the same boundary path leaves 806 ps after
the setup uncertainty, and the 189 ps outside and 70 ps inside stay, so
547 ps are spare. The grade gives 410 ps to the outside and 396 ps to the
lane. In run ``lane-1g2-01`` the worst output then kept +179 ps
(``cfg_rdata[7]``) and every input met its budget. ``constraints/pwt_lane_1g2.func.sdc``
and the grade's sign-off configuration carry 410 ps, with the same minimums,
driver and load.

Clock tree
~~~~~~~~~~

The tree starts at the ``clk`` pin and is built of LVT buffers (BUFx4, BUFx8
and BUFx12, a BUFx12 at the root), with at most 24 registers on a leaf and a
skew limit of 40 ps. Its wires are priced at the resistance of M5, where the
tree runs, instead of the platform's 51 ohm/um. Setup is repaired after the
tree with the constraints read again, since the port budgets then count from
the registers' mean arrival.

The memories are kept off the tree while it is built, because the builder
would give them a macro tree of their own, clocked apart from the flops. Each
memory then gets a BUFx12 beside its clock pins, fed from the net above the
register leaf nearest to them. Those pins lie at the far end of the pin
channels, so the buffer moves one level up the tree while that brings the
memory nearer the registers' mean arrival. With a copy of the leaf buffer at
the leaf's level, the memories came 54 ps after the registers once the wires
were extracted (run ``lane-06``), and each input needed that much more hold
padding.

========================================= ================
figure at the slow corner, late derate    lane-07
========================================= ================
register clock pins                       205 to 236 ps, mean 219 ps
memory clock pins                         194 to 222 ps, mean 206 ps
========================================= ================

Hold is repaired at the fast corner with both corners loaded, in ``shift``
first and then in ``func``. The flow repairs the routed lane once more with
extracted parasitics (``flow/eco.tcl``). The margin is 9 ps. A metal-only
change can add no hold buffer, so the lane must close hold with at least
5 ps at sign-off, and in release 1.0 sign-off read 2.2 ps less than the flow
(+2.7 ps against +4.9 ps, with a margin of 5 ps): 5 + 2.2 ps and 2 ps to
spare. The flow's final hold slack is now +9.1 ps, with 1,975 hold buffers
in the routed lane against 1,689 in release 1.0.

Spare cells
~~~~~~~~~~~

A change after tapeout that needs only new metal takes its gates from
islands of spare cells. An island holds 16 cells: a tie-low and a tie-high,
two inverters, two buffers, two NAND2, two NOR2, an AND2, an AO21, an OA21, an
AO22, an XOR2 and a scan flop. The kit has no 2:1 mux, so the AO22 and an
inverter make one. The gates' inputs are tied (the NANDs' high, all others
low), so no output floats. Gates and ties are ``dont_touch`` and ``FIRM``, and
the sweeps of idle ties and buffers skip ``dont_touch`` cells. The spare flop
is clocked by ``clk``, its D is tied low and its shift enable is ``scan_en``,
so it is stitched into its strip's chain with the other flops and timed like
them. It only becomes ``dont_touch`` once the clock tree stands, since the
tree builder stops at a ``dont_touch`` flop.

``flow/spares.tcl`` places the islands after the first global placement,
before the chains are stitched. It takes the logic cells of that placement,
with a cell left over a memory counted 2 um past the memory's nearest edge,
and their bounding box as the logic area. The islands are to be about 1% of
the cells, so the count is 1% of the logic cells divided by 16, and the area
is cut into a grid of nearly square tiles of that count. The grid is made
finer until every tile's corners are within 25 um of its middle. Each tile
that is not over a memory or in a keep-out gets an island at its middle, in
two abutted rows at the nearest free place. Any logic cell still more than
25 um from an island then gets one of its own. The 25 um leave room for
what legalization moves, so that every logic cell ends within 30 um of an
island.

================================ ============================================
quantity                         lane
================================ ============================================
logic cells, first placement     26,868
islands wanted (1% / 16)         17
logic area                       169.0 x 110.3 um
tiles                            6 x 3, 28.2 x 36.8 um
islands                          18, 288 spare cells (1.0% of 31,058)
farthest logic cell, placed      29.2 um from an island
================================ ============================================

The lane's logic area takes in the pocket between the last factor table and
the banks, which holds logic, so one island stands there.

Revision IDs
~~~~~~~~~~~~

``LANE_INFO[15:8]`` comes from ``pwt_lane_revision``, eight pairs of a
TIEHIx1 and a TIELOx1 with each bit's net on one of them. Synthesis keeps both
cells of every pair (``dont_touch``), the floorplan marks them ``dont_touch``
before its sweep, and after the first global placement each pair is placed
abutted where the placement put its loaded cell, beside the read logic of
LANE_INFO. The loaded nets are ``dont_touch`` as well, and the netlist update
of a revision lets them go only while it moves a bit to the other cell.

Views
~~~~~

The engine uses the lane through an abstract: ``flow/lane_abstract.py``
writes its LEF from the routed lane, with the signal pins on the south edge,
the M6 straps as supply pins, M1 to M4 blocked, M5 blocked above a 0.6 um
strip along the pins, and M6 blocked everywhere but the straps, the reserved
groups as obstructions of their own. ``flow/pin_order.py`` writes the pin
order (edge, position, pin, direction, layer). The timing views are written
one corner a session from the functional constraints without the input
driver, so that they carry the lane's clock insertion delay (211 ps at most
at the slow corner in ``lane-07``). Two sets are written. The layout of the
engine reads the set written with the layout tool's own extraction of the
routed lane (``build/pwt_lane/views``). The engine's sign-off and the
hand-off read the set written with the sign-off's extraction of each corner
(``build/signoff_views/pwt_lane``), which exists once the lane's whole
sign-off run has been made.

Engine
------

Outline
~~~~~~~

================================ ==============================================
quantity                         engine-04
================================ ==============================================
lane                             185.760 x 123.930 um
channel between lanes of a row   11.664 um (columns on a 0.432 um grid)
west and east edge strips        6.48 um
spine                            32.672 um
die                              594.000 x 282.690 um
================================ ==============================================

The width is 2 x 6.48 + 3 x 185.760 + 2 x 11.664, rounded up to 0.432 um, and
the height is the two rows, the spine and the core margins, rounded to rows.
With the planned lane of 176 x 117 um it comes to the planned 565 x 270 um.

The lane columns stand on a 0.432 um grid, which is a whole number of sites
and of M5 tracks, so that the lanes' pins stay on the engine's tracks. The
reserved M6 groups continue over the channels and the edge strips at the
heights of the lanes in each row, as routing obstructions.

Pins
~~~~

======== ============================================ ========================
edge     ports                                        where
======== ============================================ ========================
west     ``mp_*`` with ``rst_n`` in the middle        along the spine, M4
east     ``le_*``                                     along the spine, M4
north    ``ring_*``, ``ring_clk``, ``ring_rst_n``     over the channel between
                                                      ``u_lane_ypos`` and
                                                      ``u_lane_zpos``, M5
south    ``scan_en``, ``test_mode``, ``scan_in``,     over the two channels of
         ``scan_out``                                 the lower row, M5
south    ``clk``                                      x = 297.040 um, under the
                                                      middle lanes' clock pins,
                                                      M7
======== ============================================ ========================

Power grid
~~~~~~~~~~

The engine's own cells have M1 and M2 rails, M5 straps and M6 straps at the
same heights as the upper lanes' straps, which are free tracks in both rows.
Over everything lies a mesh of M7 (0.544 um, 5.4 um pitch, vertical), M8
(horizontal) and M9 (vertical). M8 and M9 carry no signals, so their straps
are 2.0 um wide, the layers' widest, at a 6 um pitch for each rail, the
closest that the wide-metal spacing of 1.0 um allows. The lanes draw about
0.53 W over 0.17 mm2, twice the density at which a mesh of 1.6 um straps held
a drop of 2% (run ``signoff-engine-02``). The M7 straps cross every lane's M6
straps and join them with vias, which land on the straps alone and so never in
a reserved group. Vias above M6 use the kit's cut spacing (0.078 um pitch for
V6, 0.114 um for V8).

The engine is fed from the chip's bumps: each rail's bumps on a 50 um grid,
the two rails 25 um apart in x and in y, each 16 um pad feeding the M9 straps
of its rail under it. The engine sits on the array with the bump rows and
columns centred on its die, so that opposite edges have the same margin: the
first VDD bump at (9.5, 16.345) um and the first VSS bump 25 um further in x
and y. Chip integration keeps that phase. With the array started at (25, 25)
um instead, the last VDD row lay 57 um below the upper lanes' top edge, and
the drop there was twice that at the lower lanes (3.99% against 1.7%, the
project's own check on ``engine-06``). A pad meets each strap under it along
its whole 16 um, so ``make pwt_engine.power_sources`` writes a source point
every 2 um along each such strap into
``build/pwt_engine/power_sources.toml`` (1,728 VDD and 1,440 VSS points in
``engine-07``), as the ``[power]`` sources of the engine's sign-off
configuration.

=========================== ========== ========== ==========================
grid and sources            VDD drop   VSS drop   run
=========================== ========== ========== ==========================
M8, M9 at 10 um, array at   3.99%      4.48%      own check on ``engine-06``
(25, 25) um
M8, M9 at 10 um, array      1.31%      2.26%      own check on ``engine-06``
centred
M8, M9 at 6 um, array       0.97%      1.42%      own check on ``engine-07``
centred
=========================== ========== ========== ==========================

The figures come from ``scripts/ir_spread.py`` (``make check-ir``), which
draws each lane's power along its M6 supply straps (``doc/checks.rst``).

Power grid of the 1.2 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1.2 GHz grade (833 ps) keeps the outlines, pins, lane places and M6
reservation of the first implementation, and its grid differs in two
pitches. At 833 ps the logic draws about 9% more, which takes a lane from the
89.0 mW that sign-off measured at 909 ps (run ``signoff-1.1-01``) to about
94.7 mW. Static drop grows linearly with the current, so the lane's 0.94%
becomes 1.00% to 1.03% against its share of 1.0%, and the engine's 1.86%
becomes 1.97% to 2.03% against its 2.0%. We size the grade's grid for a lane
power 1.09 times that of release 1.1, and want the lane at about 0.93% and
the engine at about 1.90% there, to leave margin for the sign-off.

============================ ========== ========== ================================
setting                      1.1 GHz    1.2 GHz    what it sets
============================ ========== ========== ================================
``LANE_M5_PITCH``            5.4 um     4.32 um    M5 straps of the lane's core
``ENGINE_LANE_M7_PITCH``     2.7 um     2.16 um    M7 straps over the lanes
``ENGINE_LANE_M7_OFFSET``    0.65 um    1.876 um   phase of those straps
============================ ========== ========== ================================

Unset, the settings give the first implementation's grid exactly.

In the lane the worst point is a cell at the end of a row beside a memory
halo, whose rails run up to 4.5 um to the next M5 strap. M5 straps every
4.8 um shorten those runs. At 4.32 um and closer the worst point moves to the
``u_stage`` memory (0.71%), which the memories' own M5 straps feed, so a
denser lane grid gains nothing more there. The M6 straps cannot move, since
the reservation takes the rest of each M6 period.

The grade takes 4.32 um, for two reasons. The first lane of the grade
(``lane-1g2-01``, on the 1.1 GHz grid) read 1.09% at sign-off at 1.06 times
the power, where these trials gave 1.03% at 1.09 times, so the trials read
the lane about 8% low, and 4.8 um would have left about 0.84%. And at
4.8 um the global route of the grade's lane left two buses of ``u_bank2``
without a free M6 track over ``u_bank0`` (six edges), while at 4.32 um it had
a free track on every edge (``lane-1g2-02``).

The engine's M8 and M9 straps are already at their widest and closest pitch,
and M9 carries the bumps, so the engine's margin comes from M7 over the
lanes. At 2.16 um every lane's M6 supply straps get 23% more V6 arrays
(23,306 against 19,010 arrays of 28 cuts, at the kit's 0.078 um cut pitch),
and the M7 straps 22% more V7 arrays onto M8. Over the lanes M7 carries only
the ``clk`` wire from the south-edge pin, on the track at x = 297.04 um over
``u_lane_yneg``. The offset of 1.876 um puts that track in the middle of the
0.536 um gap between a VSS and a VDD strap, as 0.65 um put it in the 0.806 um
gap at 2.7 um. Narrow M8 straps do not fit: next to a 2.0 um strap, any M8
shape running parallel for 1.8 um or more needs 1.0 um of spacing, which is
the whole gap between the two rails' straps.

The engine's sign-off takes each lane's power on the lane instance, and its
largest currents then run near the middle of each lane (about x = 93 um in
the lane). Its figure therefore follows the distance from there to the
nearest M7 strap of each rail, 0.66 um for VDD at 2.7 um and 0.52 um at
2.16 um, more than the density of the grid. The project's own check draws
the lanes' power along their M6 straps and reads about half as much, so the
sign-off's analysis is the one that sets the pitch. Figures at 1.09 times
the lane power are from run ``grid-1g2-01``, VDD / VSS:

============================== ============== ============== ==============
grid                           lane           engine         engine, own
                                                             check
============================== ============== ============== ==============
1.1 GHz, sign-off at 1.00      0.94% / 0.92%  1.86% / 1.53%  --
1.1 GHz                        1.03% / 1.00%  2.03% / 1.67%  0.80% / 1.01%
lane M5 at 4.8 um, engine M7   0.80% / 0.75%  1.87% / 1.31%  0.79% / 0.94%
at 2.16 um
lane M5 at 4.32 um             0.71% / 0.75%  --             --
engine M7 at 1.8 um            --             1.77% / 1.20%  --
============================== ============== ============== ==============

The denser straps cost routing on M5 in the lane and on M7 over the lanes,
where the engine routes no signal but ``clk``. M7 over the spine is
unchanged (24.6% of its tracks).

=================================== ========== ========== ==========
share of track length under straps  1.1 GHz    1.2 GHz    next step
=================================== ========== ========== ==========
M5 in the lane's core               11.8%      13.8%      15.2% at
                                                          3.6 um
M7 over the lanes                   51.3%      63.7%      76.8% at
                                                          1.8 um
=================================== ========== ========== ==========

Engine clocking
~~~~~~~~~~~~~~~

``clk`` (909 ps) clocks everything but the ring half of the ring node, which
runs on ``ring_clk`` (10 ns, asynchronous). Port budgets are the
specification's, counted from each clock's mean arrival at its registers.

========================= ====== ============== ================================
ports                     clock  func (ps)      shift (ps)
========================= ====== ============== ================================
``mp_*``                  clk    410            4000
``le_*``                  clk    455            4000
``ring_in_*``,            ring   4000           4000
``ring_out_*``
``scan_in``, ``scan_out`` clk    100            4000
``rst_n``, ``ring_rst_n`` both   bound of 909   4000
========================= ====== ============== ================================

Exceptions, each with its reason in the constraints:

- Paths between ``clk`` and ``ring_clk`` go through the ring node's
  handshake, with two-flop synchronizers on request and acknowledge and the
  data held stable while a request is up. They are bounded by one core
  period (``set_max_delay -ignore_clock_latency``) and have no hold check.
- ``rst_n`` and ``ring_rst_n`` are asserted asynchronously and, in
  ``func``, reach only their synchronizers: the same bound and no hold check.
  In ``shift``, ``test_mode`` bypasses the synchronizers, so both resets are
  timed inputs.
- The chain pins get a token 100 ps in ``func``, since the tester uses them
  only in ``shift``, where they have 4,000 ps.

The engine has four core chains (``scan_in[24]`` to ``[27]``) and one ring
chain (``scan_in[28]``); bits 0 to 23 pass to the lanes, lane i chain c on
bit 4i + c. No chain ends on the first stage of a synchronizer.

The lanes' clock pins all face the spine, at x = 99.6, 297.0 and 494.5 um, and
the middle pair lies at the centre of the die. ``clk`` enters on M7 in the
middle of the south edge, straight under that pair. Its wire crosses the lower
middle lane between two of the lane's M7 supply straps (M7 carries no lane
wiring) and reaches the spine at the root point, (297.04, 141.36) um, which is
the same distance from every column of lanes.

The clock is then split in two at the root point (``flow/clock_trunk.tcl``,
sourced by the clock tree stage):

- The lanes hang on a trunk of their own. A BUFx16f at the root drives two
  stages of BUFx16f to each column, evenly spaced along the spine, and the
  last stage of each column sits midway between its two lanes' clock pins.
  The middle column's stages are at the root, so it gets delay buffers and a
  weaker first stage until it arrives with the outer columns.
- The engine's registers hang on the tree builder's register tree, with the
  lanes held off it. Its first buffers are moved to the root point too, so
  that the pin's wire is common to both sides.

A lane's registers see the clock the lane view's insertion delay after its
pin (192.8 ps at the slow corner, the middle of its earliest and latest clock
tree paths). The script compares the engine's registers' mean arrival with
the lanes' pins plus that delay, and adds one BUFx4 at the root ahead of the
earlier side until the two are within 13 ps. In ``engine-10`` the tree builder's
register tree came out within that without a delay buffer.

Before ``engine-10`` the lanes' pins were sinks of the register tree. The tree
builder put them at the depth of its leaves, about 300 ps after the pin, and
then delayed every engine register by the lanes' insertion delay on top of
that. Both earlier attempts only changed the tree builder's skew bound.

=============================================== ============== ==============
figure (layout tool, routed, slow corner)       ``engine-09``  ``engine-10``
=============================================== ============== ==============
lanes' clock pins                               299 to 305 ps  229 to 238 ps
engine registers: earliest, mean, latest        520, 530,      395, 416,
                                                541 ps         430 ps
engine registers: skew                          21.2 ps        35.2 ps
merge FIFO registers less the lanes' registers  +35 ps         -9 ps
(means)
same at the fast corner                         +17 ps         -19 ps
hold buffers                                    2,915          1,487
engine cells without fill and taps              23,527         21,980
worst setup slack, slow                         +18.5 ps       +98.0 ps
worst hold slack, fast                          +12.1 ps       +12.1 ps
=============================================== ============== ==============

The lanes' registers here are their pin's arrival plus the view's insertion
delay (192.8 ps slow, 118 ps fast). The sign-off figures and the project's own
flat clock check of both layouts are in the run record of ``engine-10``.
The engine's hold repair keeps 12 ps in hand: with 5 ps the lanes'
contribution paths missed by 5.5 ps at sign-off (run ``signoff-engine-02``),
when the lanes still came 78 ps ahead of the merge FIFOs at the fast corner.
In release 1.0 sign-off read 5.0 ps less than the flow (+7.1 ps against
+12.1 ps), so 12 ps also leave the 5 ps that a metal-only change needs, with
2 ps to spare. The routed engine has 1,628 hold buffers (1,487 in release
1.0).

The engine's spare islands stand along the spine only. Its logic area is
the spine, since the channels between the lanes and the edge strips beside
them are keep-outs for islands. With the spine 31.5 um high, the 25 um reach
sets tiles of at most 36.8 um, so the engine has 16 islands where 1% of its
logic at the first placement would give 11.

================================ ============================================
quantity                         engine
================================ ============================================
logic cells, first placement     17,046 (in the spine)
logic area                       589.4 x 31.5 um
tiles                            16 x 1, 36.8 x 31.5 um
islands                          16, 256 spare cells (1.1% of 22,331)
farthest logic cell, placed      24.7 um from an island (spine)
================================ ============================================

The ring node's port registers at the north end of the right channel and the
test pins' registers in the lower channels are up to 140 um from an island.
A change there would need long new wires.

``ENGINE_INFO[7:0]`` comes from ``pwt_engine_revision`` in the ring node's
core half, placed as the lane's pairs are.

The upper lanes end 0.016 um above the core as release 1.0 drew it: its core
height was rounded down to whole rows. The outline stays as delivered, and
the core's top edge now lies on the first row boundary above the lanes,
281.88 um, 0.81 um below the die edge.
