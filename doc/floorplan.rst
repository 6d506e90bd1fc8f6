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
``lane-04`` and ``engine-02`` in ``runs/``.

Lane
----

Outline
~~~~~~~

The lane is a 3:2 rectangle sized for 46% starting utilization, counting the
standard cells (with every flop already a scan flop) and the memories over
the core area. The core keeps 1.08 um (four rows) from the die edge.

================================== ================
quantity                           lane-04
================================== ================
cells after synthesis              28,021
standard-cell area, scan flops in  5,046 um2
memory area (11 macros)            5,571 um2
core area at 46%                   23,078 um2
die                                188.784 x 125.820 um
================================== ================

The die is the root of (w - 2.16)(w / 1.5 - 2.16) = 23,078 um2, with the
height rounded up to whole rows. The macro band needs at least 169.6 um of
core width (three table pairs of 43.44 um, two gaps of 1.08 um, the bank
group of 32.72 um and four halos), so a netlist under about 20,000 cells
would no longer set the width.

Memories
~~~~~~~~

All memory pins lie on one short edge, on M4. A table drawn unmirrored has its
pins on the west; mirrored (MY) on the east. The band fills the north edge,
so the rows under it stay whole and take the logic, and the pins of each pair
face one channel.

================= ======================== ============ ===========================================
memories          place                    orientation  reason
================= ======================== ============ ===========================================
``u_conv0``,      north edge, west end     MY, R0       read by the conversion engine, which
``u_conv1``                                             sits below them at the west end
``u_factor0`` to  north edge, next east,   MY, R0       each translator reads factor words every
``u_factor3``     pairs (0, 1) and (2, 3)               second cycle; translators sit below
``u_bank0``,      east end, left column,   MY           the crossbar and accumulator update sit
``u_bank1``       upper and lower                       below the bank columns
``u_bank2``,      east end, right column,  R0
``u_bank3``       upper and lower
``u_stage``       under the band between   MY           written by the conversion engine, read
                  the conversion and                    by both translators to its east
                  factor tables
================= ======================== ============ ===========================================

Each table pair faces a 10 um pin channel, and the bank columns face a 16 um
channel. The bank columns are 68.2 um tall against the band's 42 um, so they
reach below the band. The channels hold no rows and a placement blockage, and
every memory has a 1.08 um halo without rows, so hold buffers and other logic
stay below the band, where about 60% of the row area is free after
placement. Macros sit on the site grid in x and on the M4 track grid in y, so
their pins are on track.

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
broadcast           ``bc_valid``, ``bc_first``,              6.2 to 68.6
                    ``bc_data[127:0]``, ``bc_credit``
register bus, strap ``cfg_*``, ``lane_id``, ``clk`` in the   73.0 to 116.2
clock, reset, test  middle, ``rst_n``, ``scan_*``,
                    ``test_mode``
contribution        ``lc_valid``, ``lc_data[127:0]``,        120.7 to 182.7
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
in ``func``, which leaves the lane 432 ps inside. In run ``lane-04`` the
worst input used 55 ps of it (``lc_credit``) and the worst output 189 ps from
the clock (``cfg_rdata[15]``).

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

Views
~~~~~

The engine uses the lane through an abstract: ``flow/lane_abstract.py``
writes its LEF from the placed lane, with the signal pins on the south edge,
the M6 straps as supply pins, M1 to M4 blocked, M5 blocked above a 0.6 um
strip along the pins, and M6 blocked everywhere but the straps, the reserved
groups as obstructions of their own. The timing views are written one corner
a session from the functional constraints without the input driver.

Engine
------

Outline
~~~~~~~

================================ ==============================================
quantity                         engine-02
================================ ==============================================
lane                             188.784 x 125.820 um
channel between lanes of a row   11.664 um (columns on a 0.432 um grid)
west and east edge strips        6.48 um
spine                            32.672 um
die                              603.072 x 286.470 um
================================ ==============================================

The width is 2 x 6.48 + 3 x 188.784 + 2 x 11.664 and the height is the two
rows, the spine and the core margins, rounded to rows. With the planned lane
of 176 x 117 um it comes to the planned 565 x 270 um.

The lane columns stand on a 0.432 um grid, which is a whole number of sites
and of M5 tracks, so that the lanes' pins stay on the engine's tracks. The
reserved M6 groups continue over the channels and the edge strips at the
heights of the lanes in each row, as routing obstructions.

Pins
~~~~

======== ============================================ ========================
edge     ports                                        where
======== ============================================ ========================
west     ``mp_*`` with ``clk`` and ``rst_n`` in the    along the spine, M4
         middle
east     ``le_*``                                     along the spine, M4
north    ``ring_*``, ``ring_clk``, ``ring_rst_n``     over the channel between
                                                      ``u_lane_ypos`` and
                                                      ``u_lane_zpos``, M5
south    ``scan_en``, ``test_mode``, ``scan_in``,     over the two channels of
         ``scan_out``                                 the lower row, M5
======== ============================================ ========================

Power grid
~~~~~~~~~~

The engine's own cells have M1 and M2 rails, M5 straps and M6 straps at the
same heights as the upper lanes' straps, which are free tracks in both rows.
Over everything lies a mesh of M7 (0.544 um, 10.8 um pitch, vertical), M8
and M9 (1.6 um, 10 um pitch). The M7 straps cross every lane's M6 straps and
join them with vias, which land on the straps alone and so never in a
reserved group. Vias above M6 use the kit's cut spacing (0.078 um pitch for
V6, 0.114 um for V8).

The engine is fed from the chip's bumps: each rail's bumps on a 50 um grid,
VDD from (25, 25) um and VSS from (50, 50) um, each 16 um pad feeding the M9
straps of its rail under it. ``make pwt_engine.power_sources`` writes one
source point on each such strap into ``build/pwt_engine/power_sources.toml``
(144 VDD and 110 VSS points in ``engine-02``), as the ``[power]`` sources of
the engine's sign-off configuration.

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
``scan_in``, ``scan_out`` clk    0              4000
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
- The chain pins get the whole period in ``func``, since the tester uses
  them only in ``shift``.

The engine has four core chains (``scan_in[24]`` to ``[27]``) and one ring
chain (``scan_in[28]``); bits 0 to 23 pass to the lanes, lane i chain c on
bit 4i + c. No chain ends on the first stage of a synchronizer.
