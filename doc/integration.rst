Integration notes
=================

The accelerator chip holds four copies of the plane-wave translation engine.
Each copy is one hard block, ``pwt_engine``, of 594.000 x 282.690 um
(engine-10). Its six direction lanes (``pwt_lane``) are placed, routed and
merged into its GDS, so the chip sees only the engine: its abstract, its
timing views and constraints, and the supply straps that the chip's bumps
feed from directly above. The core clock ``clk`` runs at 909 ps (1.1 GHz).
The ring clock ``ring_clk`` runs at 10 ns and is asynchronous to it. During
scan shift both run at 10 ns.

Every measured figure below is followed by the run that produced it. Budgets
and limits come from the constraints and the sign-off settings and name no
run. The layouts are those of ``lane-08`` and ``engine-10``, signed off at
commit ``fdd99b9`` with their late-change revisions (README, *Status*), and
again from a fresh clone in release 1.0, commit ``51805c5``, with every
sign-off under the release bars (run record ``release-1.0``). The release
gave the same figures, layouts and views, so the runs named below stand for
it, and its hand-off is the one that these notes describe.

Release 1.1 is commit ``61a623e`` (run record ``release-1.1``). Its base adds
spare cells and revision IDs to both levels (layouts ``lane-09`` and
``engine-11``, with the same outline and pins), and a third revision, eco3,
changes metal and via layers only. Its sections below name the working runs
of ``signoff-1.1-01``. The release's sign-offs gave the same figures and
layouts, so those runs stand for it, and its hand-off (manifests in
``runs/release-1.1/``) is the one that these notes describe. Where a figure
names a run of release 1.0, it is that of release 1.0.

Outline and abstract
--------------------

Outline
~~~~~~~

The six lanes stand in two rows of three around a horizontal spine that
holds the broadcast, the merge tree, the output link and the ring node. The
upper row stands as drawn and the lower row is mirrored about the x axis, so
every lane turns its port edge to the spine and keeps one pin order along it.
Every run on record has the engine itself as drawn (R0), and no run covers a
mirrored or rotated engine.

================================ ========================= ==================
quantity                         value                     run
================================ ========================= ==================
die                              594.000 x 282.690 um      engine-10
die area, goal 168,500 um2       167,918 um2               signoff-engine-07
core area                        166,029 um2               signoff-engine-07
lane                             185.760 x 123.930 um      lane-07
channel between lanes of a row   11.664 um                 engine-04
west and east edge strips        6.48 um                   engine-04
spine                            32.672 um                 engine-04
================================ ========================= ==================

========= ============= ========= ============ ==============
instance  ``lane_id``   row       column       orientation
========= ============= ========= ============ ==============
xpos      0 (+x)        upper     west         R0
xneg      1 (-x)        lower     west         MX
ypos      2 (+y)        upper     middle       R0
yneg      3 (-y)        lower     middle       MX
zpos      4 (+z)        upper     east         R0
zneg      5 (-z)        lower     east         MX
========= ============= ========= ============ ==============

Instance names carry the prefix ``u_lane_`` (``u_lane_xpos`` and so on). The
upper lanes stand at y = 157.696 um and the lower lanes, mirrored, at
y = 1.094 um, with their columns at x = 6.480, 203.904 and 401.328 um
(engine-10).

Pins
~~~~

Signal pins stand on all four edges. Every pin is 0.432 um long, and
0.024 um wide on M4 and M5 and 0.032 um wide on M7.

======== ================================================ ===== ===========================
edge     ports                                            layer where
======== ================================================ ===== ===========================
west     ``mp_valid``, ``mp_first``, ``mp_data[127:0]``,  M4    along the spine, ``rst_n``
         ``mp_ready``, ``rst_n``                                in the middle of the
                                                                multipole bits
east     ``le_valid``, ``le_first``, ``le_data[127:0]``,  M4    along the spine
         ``le_credit``, ``le_tx_up``, ``le_rx_up``
north    ``ring_in_valid``, ``ring_in_data[31:0]``,       M5    over the channel between
         ``ring_out_valid``, ``ring_out_data[31:0]``,           ``u_lane_ypos`` and
         ``ring_clk``, ``ring_rst_n``                           ``u_lane_zpos``
south    ``scan_en``, ``test_mode``, ``scan_in[28:0]``,   M5    half over each of the two
         ``scan_out[28:0]``                                     channels of the lower row
south    ``clk``                                          M7    x = 297.040 um, the middle
                                                                of the edge
======== ================================================ ===== ===========================

Within each edge the pins follow the netlist's port order, spread evenly over
the span. The hand-off's pin-order file (``pwt_engine.pins``) gives the edge,
the position along it, the direction and the layer of each of the 394 pins.

Layers
~~~~~~

The engine routes signals on M1 to M7. M8 and M9 carry power only.

========== ================================================ ==================================
layer      use in the engine                                in the engine's abstract
========== ================================================ ==================================
M1 to M3   cells, rails and signals of the engine and the   blocked over the whole outline
           lanes
M4         signals, west and east pins                      blocked, pins on the edges
M5         signals, straps, north and south pins            blocked, pins on the edges
M6         signals and straps outside the reserved groups   blocked but for the 44 reserved
                                                            groups, open across the whole
                                                            width
M7         signals, the ``clk`` pin's wire, and VDD and     blocked, ``clk`` pin on the south
           VSS straps of 0.544 um at 5.4 um, every 2.7 um   edge
           over the lanes
M8         power only, 2.0 um straps at 6 um for each rail  blocked over the whole outline
M9         power only, 2.0 um straps at 6 um for each       blocked, the straps are the
           rail, the engine's supply pins                   ``VDD`` and ``VSS`` pins
========== ================================================ ==================================

The layout tool writes the abstract with every occupied layer blocked over
the whole outline. ``flow/engine_abstract.py`` then cuts the M6 obstruction
into the 45 strips between the reserved groups, so that the groups stay open
for the chip's router, and ``make check-m6`` fails on an engine abstract that
blocks any group.

The lane's abstract is used inside the engine only. It blocks M1 to M4, M5
above a 0.6 um strip along the pins, and M6 everywhere but the supply straps,
with the reserved groups as obstructions of their own.

Reserved M6 tracks
~~~~~~~~~~~~~~~~~~

Part of M6 over the lanes is kept for the chip's buses between neighbouring
engines. M6 runs horizontally on a 0.064 um pitch. In every period of 90
tracks (5.76 um) the first 30 tracks, a group 1.888 um high, carry no lane
wiring and no supply. The engine continues each row's groups over the
channels and the edge strips as routing obstructions, so a group is free
across the whole width of the engine.

========================================== ========================================
quantity                                   value
========================================== ========================================
M6 pitch                                   0.064 um
period                                     90 tracks, 5.76 um
group                                      30 tracks, 1.888 um
groups of an upper lane with origin y0     y0 + 5.76 p to y0 + 5.76 p + 1.888 um
groups of a lower lane with top y1         y1 - 5.76 p - 1.888 um to y1 - 5.76 p
groups in each row                         22 (p = 0 to 21)
y0 of the upper row, y1 of the lower row   157.696 um, 125.024 um (engine-10)
groups as the engine's abstract shows them open on M6 from x = 0 to 594 um
========================================== ========================================

Within a lane the groups lie at y = 0 to 1.888, 5.760 to 7.648 and 11.520 to
13.408 um from its origin, and so on upwards. The spine is 6 x 5.76 - 1.888 =
32.672 um high, which puts the groups of both rows on one 5.76 um grid. No
engine or lane shape reaches into a group (``make check-m6`` on the data of
signoff-engine-07). The engine's M7 straps join the lanes' M6 straps with
vias that land on the straps alone, never in a group.

Note that the lane's abstract shows the groups as obstructions, because
nothing inside the engine may use them. The engine's abstract shows them
open, since they are the chip's.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The engine is fed from the chip's bumps through its M9 straps. Each rail's
bumps stand on a 50 um grid, the two rails 25 um apart in x and in y, and
each 16 um pad feeds the M9 straps of its rail that run under it. The grid
and every drop figure below assume the array centred on the die, with the
same margin at opposite edges.

========================================== ========================================
bump array in the engine's coordinates     value
========================================== ========================================
first VDD bump                             (9.5, 16.345) um
first VSS bump                             (34.5, 41.345) um
pitch of each rail                         50 um in x and in y
pad                                        16 um
bumps over one engine                      72 VDD and 60 VSS, each with 24 source
                                           points (engine-07)
sources in the drop analysis               1,728 VDD and 1,440 VSS points, one
                                           every 2 um along each strap under a pad
                                           (engine-07)
========================================== ========================================

The chip must keep this phase for every engine. With the array started at
(25, 25) um instead, the last VDD row lay 57 um below the upper lanes' top
edge and the drop there was twice that at the lower lanes (3.99% against
1.7%, the project's own check on engine-06).

Clocks
------

``clk`` clocks everything but the ring half of the ring node and the ring
chain, which run on ``ring_clk``. The two clocks meet only inside the ring
node and the reset block, through two-flop synchronizers, so the chip needs
no balance between them.

``clk`` enters on M7 in the middle of the south edge, at x = 297.040 um.
Its wire crosses the lower middle lane on M7, between two of the lane's
supply straps, and reaches the spine at the root point (297.04, 141.36) um,
141 um from the pin. There the clock splits. A trunk of BUFx16f drives the
six lanes' clock pins, two stages to each column of lanes with a matched
delay, and the tree builder's register tree drives the engine's own
registers, delayed as a whole so that their mean arrival meets the lanes'
registers' (the floorplan and clocking document, section Engine clocking).
No cell stands between the pin and the root point, so the chip's driver sees
the 141 um of wire and two buffer inputs.

``ring_clk`` enters on the north edge with the ring ports, on M5, and has a
small tree of its own.

The figures below are the project's own clock check (``make check-clocks``)
on the sign-off's netlists and parasitics of ``signoff-engine-07`` and
``signoff-lane-05``, counted from the pin with the constraints' BUFx2 driver.
That check runs the slow and the fast corner only.

============================================== ====== ====================================
figure                                         corner value
============================================== ====== ====================================
``clk``, pin to the engine's own registers     SS     395.9 to 432.2 ps, mean 418.3 ps
``clk``, pin to the engine's own registers     FF     215.7 to 244.5 ps, mean 232.3 ps
``clk``, pin to the lanes' registers           SS     421.1 to 458.4 ps, lane means 431.1
                                                      to 441.6 ps
``clk``, pin to the lanes' registers           FF     231.2 to 277.6 ps, lane means 240.5
                                                      to 260.6 ps
``clk`` skew, the engine's own registers       SS, FF 36.4 ps, 28.8 ps
``clk`` skew, all 45,431 registers             SS, FF 62.5 ps, 61.9 ps
lanes' registers after the engine's (means)    SS, FF 13 to 23 ps, 8 to 28 ps
``ring_clk``, pin to its 224 registers         SS, FF 145.9 to 151.2 ps, 88.1 to 92.7 ps
============================================== ====== ====================================

The sign-off's own clock check times the engine's 402 port registers at all
three corners. Their mean arrival is 391.5 ps at SS, 279.6 ps at TT and
217.7 ps at FF, and they lie within 17.5, 10.5 and 11.5 ps of that mean
(signoff-engine-07).

The engine's timing views carry its insertion delay as the clock tree paths
of ``clk``, from an ideal driver. At an input slew of 20 ps they are:

====== ======================= =======================
corner ``min_clock_tree_path``  ``max_clock_tree_path``
====== ======================= =======================
SS     286.2 ps                369.6 ps
TT     217.2 ps                286.9 ps
FF     172.6 ps                239.5 ps
====== ======================= =======================

The layout tool writes the latest clock pin of the level into
``max_clock_tree_path``, so a chip tree built from the view balances the
engine to its latest register, not to the registers' mean. The port budgets
below count from the mean, which lies 13.9 ps before the latest register at
SS. A chip tree balanced to the view then clocks the engine's registers about
that much ahead of its own, which takes 14 ps from each input budget and
gives it to the outputs.

The specification gives no clock limits. The project's own, in shares of the
909 ps period, are 5% of skew within a level (45.5 ps), 10% across the
hierarchy (91 ps) and 60% of latency (545 ps). All are met.

Both modes use 27 ps of setup and 8 ps of hold uncertainty, 5% derates on
cells and nets, and 10% on the memories.

Interface timing
----------------

A budget is the part of the period that lies outside the engine, counted
from the mean clock arrival at the engine's own registers, not from the clock
pin. An input budget is the time that the chip may use before the pin, and
an output budget the time that it needs after the pin. A minimum of 0 ps lets
an input change from that mean arrival on, and asks for no hold time after an
output pin.

===================================================== ===== ============ ================== ===================
ports                                                 dir   clock        func max, min (ps) shift max, min (ps)
===================================================== ===== ============ ================== ===================
``mp_valid``, ``mp_first``, ``mp_data``               in    ``clk``      410, 0             4000, 0
``mp_ready``                                          out   ``clk``      410, 0             4000, 0
``le_credit``, ``le_rx_up``                           in    ``clk``      455, 0             4000, 0
``le_valid``, ``le_first``, ``le_data``, ``le_tx_up`` out   ``clk``      455, 0             4000, 0
``ring_in_valid``, ``ring_in_data``                   in    ``ring_clk`` 4000, 0            4000, 0
``ring_out_valid``, ``ring_out_data``                 out   ``ring_clk`` 4000, 0            4000, 0
``scan_in[27:0]``, ``scan_out[27:0]``                 both  ``clk``      100, 0             4000, 0
``scan_in[28]``, ``scan_out[28]``                     both  ``ring_clk`` 100, 0             4000, 0
``scan_en``, ``test_mode``                            in    ``clk``      held at 0          held at 1
``rst_n``                                             in    ``clk``      909 bound          4000, 0
``ring_rst_n``                                        in    ``ring_clk`` 909 bound          4000, 0
===================================================== ===== ============ ================== ===================

Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output sees 5 fF.
The engine's timing views are written without that driver, so that the
chip's own drivers count once.

The functional mode has these exceptions, each with its reason in the
constraints:

- ``rst_n`` and ``ring_rst_n`` are asserted asynchronously and reach only
  their synchronizers. They are bounded by one core period, without clock
  latency, and have no hold check. In ``shift``, ``test_mode`` bypasses the
  synchronizers, so both resets are timed inputs.
- Paths between ``clk`` and ``ring_clk`` go through the ring node's
  handshake. They are bounded by one core period (one shift period in
  ``shift``), without clock latency, and have no hold check.
- The chain pins get a token 100 ps in ``func``, since the tester uses them
  only in ``shift``.

The lanes' own constraints, which the hand-off carries with the lane views,
give every lane port 450 ps in ``func`` and 4,000 ps in ``shift`` (25 ps
minimum on inputs, 0 ps on outputs), with a ``BUFx4_ASAP7_75t_L`` driver and
10 fF, counted from the lane registers' mean arrival.

Resets and bring-up
-------------------

The core reset ``rst_n`` and the ring reset ``ring_rst_n`` are active low.
Each is asserted asynchronously and released through its own two-flop
synchronizer in the engine. Both clocks must run while a reset is asserted.

============== ======================================= ================================
reset          minimum length                          what it clears
============== ======================================= ================================
``rst_n``      5 ``ring_clk`` and 32 ``clk`` cycles    the control state of the engine
                                                       and the lanes on ``clk``, and the
                                                       registers of both register maps,
                                                       all but the fetched word behind
                                                       TABLE_HI; not ``le_data``
``ring_rst_n`` 5 ``ring_clk`` and 32 ``clk`` cycles    the ring half of the ring node
                                                       and the crossing on both sides
============== ======================================= ================================

At a 10 ns ring clock the ring cycles set the minimum, 50 ns, and the
project's reset check holds both resets for 60 ns. The records set no order
between the two releases. A normal bring-up runs as follows.

1. Start ``clk`` and ``ring_clk`` with both resets low and with ``scan_en``
   and ``test_mode`` low.
2. Hold both resets for their minimum length, then release them.
3. ``mp_ready``, ``le_valid`` and ``le_tx_up`` are known from the third
   ``clk`` edge, and ``ring_out_valid`` from the third ``ring_clk`` edge.
   The lanes leave reset about 6 cycles after the engine, through the
   engine's reset pipeline and their own pin register, and their outputs are
   known from the sixteenth ``clk`` edge (``make check-reset`` on the data of
   signoff-engine-06, from the same RTL; the check passed again on that of
   signoff-engine-07).
4. ``le_tx_up`` rises, and the output link comes up as described below.
5. ``mp_ready`` rises once every lane has returned its first credits.
6. Tables, shifts and ``CONTROL.run`` are written over the ring (the interfaces
   document, section Lane registers).

The memories are not reset, so the tables survive a core reset, but CONTROL
and SHIFT must be written again after it.

A reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset alone
  clears the lanes' queues, slot state, flags, counters and registers, the
  broadcast and merge pipelines, every credit counter and the crossing's core
  half. Messages and results in flight are lost. ``mp_ready`` and
  ``le_tx_up`` are low from the third ``clk`` edge after ``rst_n`` falls,
  and the ring half answers every request for this node with NOT_SERVED.
A ring reset alone
  clears the ring half, which drives no packet while in reset. Packets that
  arrive during it, or within four ring cycles after ``ring_rst_n`` rises,
  may be lost. A request being served gets no reply. The core half ends the
  handshake, and the data path is not affected.

An interrupted write may or may not have taken effect in either case.

Output link
~~~~~~~~~~~

The link is up while ``le_tx_up`` and ``le_rx_up`` are both high. The
engine's credit counter is zero while the link is down and counts only the
credits that arrive while it is up. The receiver in the chip (the
local-evaluation block) has a 16-beat buffer and must keep these rules:

1. It raises ``le_rx_up`` when its own reset has ended, no later than its
   first credit. Once low, ``le_rx_up`` stays low for at least two cycles.
2. When it sees ``le_tx_up`` rise, or its own ``le_rx_up`` rise while
   ``le_tx_up`` is high, it empties its buffer and returns exactly 16
   credits on ``le_credit``, one per cycle in which it is high.
3. It returns no credit while ``le_tx_up`` is low, and discards every beat
   that arrives while its ``le_rx_up`` is low.
4. It drops a partial result when a beat with ``le_first`` arrives.

Under these rules a reset of either side alone never overruns the receiver
and never leaves the link without credits. Results in flight are lost, beats
that the merge has taken but not yet sent included, and a result cut short
is dropped by the receiver.

Framing
~~~~~~~

The first beat of every multipole message has ``mp_first`` high. A beat with
``mp_first`` high always starts a new message, and a message that it cuts
short is discarded whole. Beats with ``mp_first`` low that arrive while a
lane expects a header are discarded, so after a core reset the input stream
resumes cleanly at the next first beat.

Each result is three beats, the header with ``le_first`` high. Between beats
``le_valid`` and ``le_first`` are low and ``le_data`` holds the last beat
sent. From a core reset until the first beat after it, ``le_data`` is
undefined. Results leave in the order of their CLOSEs.

Ring node
~~~~~~~~~

A ring packet is two beats on consecutive ``ring_clk`` cycles, and packets
are separated by at least one idle cycle. The node passes packets that are
not for it at a fixed latency of four ring cycles and serves one request at a
time. A request for this node is judged as it reaches the node's output, four
ring cycles after it arrives, and gets a NOT_SERVED reply in its own place in
the stream when

- the node is serving another request, until that one's reply data beat has
  left,
- the ring half sees the core in reset, or
- the ring half saw the core in reset at any time before the reply of a
  served request left, even where the access had finished.

The ring half sees the start and the end of a core reset a few ring cycles
late (*Interfaces*, *Register ring*, gives the figures). A request
that arrives within four ring cycles after a ring reset may be lost or get
NOT_SERVED.

The ring master must repeat a request that was answered NOT_SERVED or lost
in a reset, as the testbench's master does.

Test
----

The engine has 29 scan chains. Each lane has four chains on ``clk``, which
the engine passes to its pins, and the engine has four core chains on
``clk`` and one ring chain on ``ring_clk``. Chain ``c`` of the lane with
``lane_id`` i is on bit 4i + c.

============= ============ ============================ ================= ===================
bits          clock        lane, chains                 length (flops)    scan_in to scan_out
============= ============ ============================ ================= ===================
0 to 3        ``clk``      ``u_lane_xpos``, 0 to 3      1695, 1695, 1695, chains 0 to 2
                                                        1696              inverted, 3 as is
4 to 7        ``clk``      ``u_lane_xneg``, 0 to 3      the same          the same
8 to 11       ``clk``      ``u_lane_ypos``, 0 to 3      the same          the same
12 to 15      ``clk``      ``u_lane_yneg``, 0 to 3      the same          the same
16 to 19      ``clk``      ``u_lane_zpos``, 0 to 3      the same          the same
20 to 23      ``clk``      ``u_lane_zneg``, 0 to 3      the same          the same
24 to 27      ``clk``      engine core chains           1216, 1217, 1217, 24 as is, 25 to 27
                                                        1217              inverted
28            ``ring_clk`` engine ring chain            222               as is
============= ============ ============================ ================= ===================

The kit's scan flops have only an inverting output, so a chain of odd length
inverts. The lengths and inversions are those that the project's scan check
traced in the sign-off's netlists of ``signoff-1.1-01`` (``make
check-scan``), where all 29 chains shifted. Each chain holds the spare flops
of its strip, which shift like any other. The longest chain sets the shift
length, 1,696 cycles.

Shift runs at 10 ns on both clocks (100 MHz), with 4,000 ps of budget on
each side of every chain pin. ``scan_en`` and ``test_mode`` change only while
the clocks stand still between shift and capture, and the constraints hold
them at 1 in ``shift`` and at 0 in ``func``. ``test_mode`` puts the clock
gates and both reset synchronizers under tester control, so the tester drives
``rst_n`` and ``ring_rst_n`` directly. The lanes keep a ``test_mode`` port
but do not use it.

The chains reach the chip's test controller through the ``scan_in`` and
``scan_out`` pins on the engine's south edge, 116 chains for four engines.
The controller must shift chain 28 of every engine with ``ring_clk`` and the
other 28 with ``clk``.

Spare cells and revision IDs
----------------------------

Both levels carry islands of spare cells for changes after tapeout that
need new metal only. An island is 16 cells in two abutted rows: a tie-low
and a tie-high, two INVx2, two BUFx2, two NAND2x1, two NOR2x1, an AND2x2, an
AO21x1, an OA21x2, an AO22x1 (with an inverter, the 2:1 mux that the kit
lacks), an XOR2x1 and a scan flop SDFHx1. The gates' inputs are tied, the
flop is clocked by ``clk``, has its D tied low and sits in its strip's scan
chain. No spare is in a channel or keep-out.

============== ======= ============ =============================================
level          islands spare cells  where
============== ======= ============ =============================================
``pwt_lane``   18      288          over the logic below the memory band and the
                                    pocket by the banks; every logic cell within
                                    29.2 um of an island
engine level   16      256          along the spine; its logic within 24.7 um, the
                                    ring and test port registers in the channels
                                    up to 140 um away
============== ======= ============ =============================================

A metal-only change disconnects the ties from the gates that it takes and
wires them in with M2 and M3, with every other net held as it was
(revision eco3 in the late changes document). The spare flop already has a
clock leaf and a place in a chain.

The version fields are read from tie cells, one pair of a TIEHIx1 and a
TIELOx1 for each bit, placed together beside the register read logic
(``u_regs.u_revision.g_bit[N]`` in the lane, ``u_ring_core.u_revision.g_bit[N]``
in the engine). A metal-only revision moves a bit's net to the other cell of
its pair.

======== ================= ===================
revision LANE_INFO[15:8]   ENGINE_INFO[7:0]
======== ================= ===================
base     1                 1
eco1     2                 1
eco2     2                 2
eco3     3                 3
eco4     3                 4
1g2      1                 5
======== ================= ===================

Power and static drop
---------------------

Power is that of the sign-off's workload run (``+test=workload`` with
``ring_clk`` at 10 ns) at the typical corner, sign-off's default, in which
every lane retires one source box every 2,048 cycles. The engine's figure
covers the whole block, six lanes of 89.1 mW each included.

=============== ========== ============ ==========================
level           revision   power, TT    run
=============== ========== ============ ==========================
``pwt_lane``    base       89.1 mW      signoff-lane-05
``pwt_lane``    eco1       89.1 mW      signoff-lane-eco1-02
``pwt_engine``  base       536.2 mW     signoff-engine-07
``pwt_engine``  eco1       536.4 mW     signoff-engine-eco1-03
``pwt_engine``  eco2       536.4 mW     signoff-engine-eco2-03
=============== ========== ============ ==========================

The static drop is shared per rail. Of 3%, the lane has 1.0% from its M6
straps down, and the engine has 2.0% from the bump pads down to the lanes'
straps. The shares add to the whole 3%, so nothing of it is left for the
chip's grid above the bumps, and any drop there comes on top of the 3% unless
the chip's own budget allows for it.

=================== ====================================== ============ ============ ======================
level, revision     analysis                               VDD          VSS          run
=================== ====================================== ============ ============ ======================
lane, base          sign-off, limit 1.0%                   0.85%        0.94%        signoff-lane-05
lane, eco1          sign-off, limit 1.0%                   0.85%        0.94%        signoff-lane-eco1-02
engine, base        sign-off, limit 2.0%                   1.86%        1.54%        signoff-engine-07
engine, base        own check, lanes along their straps    0.83%        0.93%        signoff-engine-07
engine, eco1        sign-off, limit 2.0%                   1.86%        1.54%        signoff-engine-eco1-03
engine, eco1        own check, lanes along their straps    0.83%        0.93%        signoff-engine-eco1-03
engine, eco2        sign-off, limit 2.0%                   1.86%        1.54%        signoff-engine-eco2-03
engine, eco2        own check, lanes along their straps    0.83%        0.93%        signoff-engine-eco2-03
=================== ====================================== ============ ============ ======================

The sign-off's analysis draws each lane's power at one node at the lane's
centre, so at the engine it reads higher than the lanes' real drop. The
project's own check draws it along the lanes' M6 straps and stands beside it
(the project checks document, section Engine drop with the lanes spread).
Added at their worst points, which need not coincide, the base revision's
sign-off figures use 2.71% of VDD and 2.48% of VSS.

Revisions and hand-off views
----------------------------

Four late changes follow the base revision, each made on the routed
databases (the late changes document). Release 1.0 has the base, eco1 and
eco2; release 1.1 adds eco3, which changes metal and via layers only. eco4,
also in metal and via layers only, mends the ring node and is the revision
delivered next.

======== ======================================== ======================================
revision lane                                     engine
======== ======================================== ======================================
base     narrowing drops the low bits and         the merge takes a beat while one or
         saturates; version 1                     more credits remain; version 1
eco1     narrowing rounds to nearest, ties away   the base engine's layout around the
         from zero, then saturates; version 2     eco1 lanes, its GDS merged again
eco2     the eco1 lane                            the merge stops while fewer than two
                                                  credits remain, so the receiver always
                                                  keeps one entry free; version 2
eco3     a TABLE_LO read or TABLE_HI write with   version 3, with the eco3 lanes; metal
         table select 6 or 7 also sets STATUS     and via layers only
         bit 4; version 3; metal and via layers
         only
eco4     the eco3 lane                            a lone ring beat for this node is
                                                  dropped; version 4, with the eco3
                                                  lanes; metal and via layers only
======== ======================================== ======================================

In release 1.1 the eco1 lane kept its ports, pins, pin order, outline and
clock tree and moved 63 cells (signoff-1.1-01). The eco3 lane and engine
kept their base layers, ports, pins, pin order, outline and clock tree
against eco2 and added and moved no cell; their masks differ from eco2's on
M2, M3, M4, V1, V2 and V3 (eco3-01). In release 1.0 the eco1 lane moved 51
cells (signoff-lane-eco1-02) and the eco2 engine added 2 cells and moved
none (signoff-engine-eco2-03).

============ ============== ====================== ========== ========== ============
revision     level          sign-off               setup, SS  hold, FF   verdict
============ ============== ====================== ========== ========== ============
base         ``pwt_lane``   signoff-eco4-01        +31.4 ps   +5.7 ps    SIGNOFF PASS
base         ``pwt_engine`` signoff-eco4-01        +81.6 ps   +5.9 ps    SIGNOFF PASS
eco1         ``pwt_lane``   signoff-eco4-01        +16.7 ps   +5.7 ps    SIGNOFF PASS
eco1         ``pwt_engine`` signoff-eco4-01        +81.6 ps   +5.9 ps    SIGNOFF PASS
eco2         ``pwt_engine`` signoff-eco4-01        +81.6 ps   +5.9 ps    SIGNOFF PASS
eco3         ``pwt_lane``   signoff-eco4-01        +16.7 ps   +5.7 ps    SIGNOFF PASS
eco3         ``pwt_engine`` signoff-eco4-01        +81.6 ps   +5.9 ps    SIGNOFF PASS
eco4         ``pwt_engine`` signoff-eco4-01        +81.6 ps   +5.9 ps    SIGNOFF PASS
base, 1.0    ``pwt_lane``   signoff-lane-05        +38.0 ps   +2.7 ps    SIGNOFF PASS
base, 1.0    ``pwt_engine`` signoff-engine-07      +105.6 ps  +7.1 ps    SIGNOFF PASS
============ ============== ====================== ========== ========== ============

These runs time each engine's lanes through the lane views written from the
lane sign-off's extraction (views-01). Release 1.1 had the same figures with
the earlier views, the engines' hold 0.03 ps higher, and gave SIGNOFF PASS for
all seven of its configurations under ``--release`` on its clone
(release-1.1). The eco4 engine kept its base layers, ports, pins, pin order,
outline and clock tree against eco3, added, removed and moved no cell,
and rerouted 13 nets; its masks differ from eco3's on M2, M3, V1 and V2
(eco4-01).

Flat timing of the engine with its lanes gave, in ``func``, +31.2 ps of
setup at SS and +5.6 ps of hold at FF on the base (``make checks`` on the
data of signoff-eco4-01, as on that of signoff-1.1-01), and +16.6 ps and
+5.6 ps on eco1 to eco4 (``make checks-eco1`` to ``make checks-eco4``); in
release 1.0, +34.5 ps and +2.7 ps (signoff-engine-07).

``make handoff`` collects the base views and ``make eco-handoff`` those of
the revisions, in ``build/handoff/REVISION/LEVEL`` for the revisions
``base`` and ``eco1`` to ``eco4`` and the levels ``pwt_lane`` and
``pwt_engine``. Every folder holds the same set of files, and each revision
has a ``MANIFEST.txt`` with every file's source and checksum, the commit and
the sign-off run that gave the parasitics. The manifests of release 1.1 name commit
``61a623e`` and are kept with its run record (``runs/release-1.1/``). Those of
release 1.0 name commit
``51805c5``, and copies of them, with each file's checksum, are kept with its
run record (``runs/release-1.0/``).

======================================= ==============================================
file                                    content
======================================= ==============================================
``LEVEL.gds``                           layout, the engine's with its lanes
``LEVEL.lef``                           abstract
``LEVEL.pins``                          pin order, by edge and position along it
``LEVEL.v``                             final netlist of the routed layout
``LEVEL_SS.lib``, ``_TT``, ``_FF``      timing view at each corner, one corner a
                                        session, from the sign-off's extraction of
                                        that corner (the SPEF beside it)
``LEVEL_SS.spef``, ``_TT``, ``_FF``     the sign-off's extracted parasitics at each
                                        corner
``LEVEL.func.sdc``, ``LEVEL.shift.sdc`` constraints of each mode, every port budget a
                                        number, sourcing nothing
======================================= ==============================================

The engine's netlist holds the six lanes as blocks, so a flat netlist needs
the lane's netlist of the same revision beside it. Revision eco2 keeps the
lane of eco1, eco3 has lanes of its own, and eco4 keeps the lanes of eco3.
The engine of eco1 is the base engine's layout and netlist, with its GDS
merged again with the eco1 lanes and its constraints, parasitics and timing
views made again with the eco1 lanes inside.

Every Liberty view is written by the layout tool from the parasitics that
the level's own sign-off extracted at that corner, so the views and the
SPEF files agree, and the engine's views are written with the lane's views
of the same kind inside. The engine's sign-off times its lanes through those
lane views too. The layout tool's own extraction, which the layouts use
internally, reads the lane's clock-to-output up to 14 ps differently at FF
and asks up to 3 ps less hold at the lane's inputs than the sign-off's
(``runs/views-01.rst``). The SDC files
are the layout tool's resolved constraints. They name a reference register
for each port budget (``-reference_pin``), the register nearest the mean
arrival, and ``scripts/check_sdc_standalone.py`` rejects any that sources a
file or calls the sign-off's procedures.

The 1.2 GHz grade
-----------------

The 1.2 GHz grade is a second implementation of the base RTL for the
accelerator's faster part, with ``clk`` at 833 ps. It drops into the same chip
floorplan as the 1.1 GHz engine: the outline (594.000 x 282.690 um), pins, pin
order, layers, M6 reservation, bump phase and supply straps on M9 are the
same, and so are the memories, spares, revision IDs, clocks, modes, ports and
instance names. Of the four late changes its engine as delivered carries
late change 4 alone, made in metal and via layers on the grade's routed
engine (``eco1g2-01``): a lone ring beat for this node is dropped, and the
engine reads version 5. Its lanes read version 1, narrow by truncation and
leave STATUS bit 4 as it is on a table select of 6 or 7, and its merge takes
a beat while one or more credits remain, as in the base revision. Its views are
delivered as the revision ``1g2`` (``make handoff-1g2``, ``build/handoff/1g2``).
Its layouts are ``lane-1g2-02`` and ``engine-1g2-04`` with ``eco1g2-01``, and
its sign-off records are ``signoff-1g2-01`` and ``signoff-1g2-02``, the
latter on the delivered engine, where both levels are OPEN on the
testbench's reset count alone (README, *Status*). The figures below are the
same in both.

What differs from the 1.1 GHz part:

- Synthesis ran against 833 ps, so the netlists differ from the 1.1 GHz part
  throughout (the lane has 31,447 cells, 2.5% SLVT; the engine's own level
  27,672 cells, 2.0% SLVT).
- The lane's M5 straps run every 4.32 um instead of 5.4 um, and the engine's
  M7 straps over the lanes every 2.16 um instead of 2.7 um. The M6 straps,
  the lane's supply pins and the reserved groups are where they were.
- The engine's flow keeps 24 ps of hold margin instead of 12 ps, which took
  3,944 more hold buffers than a 12 ps margin.

The top budgets keep their absolute values (410 ps for ``mp_*``, 455 ps for
``le_*``, 4,000 ps for the ring), so the engine's inside time shrinks by
76 ps on every pin path. The reset inputs and the ring crossing are bounded by
one core period, 833 ps. Every other entry of *Interface timing* holds as
written.

The lane's own budgets are derived again in the floorplan document for
833 ps: 410 ps outside the lane in ``func`` (450 ps at 909 ps), which leaves
396 ps inside.

Clock arrival at the engine's 402 ``clk`` port registers, from the sign-off's
clock check, and the clock tree paths of the engine's timing views at an
input slew of 20 ps:

====== ============================ ========================== ==========================
corner port registers, mean and     view ``min_`` / ``max_``   1.1 GHz part, view
       spread (signoff-1g2-01)           ``clock_tree_path``        (engine-11)
====== ============================ ========================== ==========================
SS     415.5 ps, within 12.3 ps      315.1 / 386.2 ps           316.2 / 381.7 ps
TT     300.2 ps, within 11.3 ps      239.6 / 299.0 ps           237.6 / 294.3 ps
FF     236.6 ps, within 11.0 ps      195.1 / 248.6 ps           190.1 / 244.0 ps
====== ============================ ========================== ==========================

The lane's own views give 172.9 / 210.2 ps at SS and 104.4 / 130.9 ps at FF
(171.8 / 210.6 and 102.7 / 129.9 ps at 1.1 GHz). The project's clock limits at
833 ps are 41.7 ps of skew within a level, 83.3 ps flat, 250 ps of latency in
the lane alone and 500 ps flat; ``make checks-1g2`` gives the engine's own
registers 419.3 to 458.4 ps at SS, every register of ``clk`` up to 490.3 ps,
the lane alone up to 229.9 ps, and 39.1 ps of skew in the engine and 71.0 ps
over all 45,555 registers.

Power at the workload, typical corner, is 569.2 mW for the engine with six
lanes of 94.5 mW each (signoff-1g2-01), against 536.2 mW and 89.1 mW at
1.1 GHz. The static drop at sign-off is 0.70% / 0.72% in the lane and
1.82% / 1.28% at the engine, against shares of 1.0% and 2.0%.

Known limits
------------

- The memories have typical-only timing views. They are derated by 10%
  instead of 5%, and every figure that involves a memory is an estimate.
- The sign-off's DRC deck runs on 348 of 1,740 of the engine's windows
  (signoff-engine-07) and on 50 of the lane's 247 (signoff-lane-05), as the
  command draws them. Further draws on the release's layouts (drc-draws-01)
  found no violation and cover 943 of the engine's windows and 138 of the
  lane's; the rest has not been run through the deck. Antennas are not checked, since the kit has no antenna
  rules.
- The sign-off's drop analysis draws each lane's power at the lane's centre,
  so its engine figure reads high. The project's own check stands beside it.
- The clock figures assume the constraints' BUFx2 driver at ``clk``, which
  drives 141 um of M7 to the root point with no cell between. A weaker driver
  adds to every register alike. The project's clock limits are its own
  choice, and the specification gives none.
- Hold has the least margin in the lane, +5.7 ps at FF and +5.6 ps in flat
  timing (signoff-1.1-01; +2.7 ps in release 1.0). A metal-only change can
  add no hold buffer, so it must keep within that.
- Capture with ``test_mode`` high is timed in neither mode, since ``func``
  holds ``test_mode`` at 0 and ``shift`` holds ``scan_en`` at 1. The
  project's scan check does not test capture or the chain order against a
  test program.
- The late change of eco2 is reached by two bench runs (``regs`` and
  ``credit``) and by an RTL assertion (the verification plan, section Output
  link at its last credits).
- Engines that read versions 1 to 3 (revisions base to eco3) answer a lone
  ring beat for this node with a one-beat NOT_SERVED reply while the node is
  serving or sees the core in reset, instead of dropping it. Such a beat
  comes only from a packet cut by a ring reset, and a ring master used with
  them must skip a one-beat reply. The 1.2 GHz grade as delivered (version 5)
  drops it.
- The 1.2 GHz grade is not signed off: both levels are OPEN on one run of the
  testbench at 833 ps, which counts a ``clk`` edge in the same step as the
  reset's fall, and on the checks that need every run to pass (bench,
  gate-level runs, coverage and mutants; signoff-1g2-02). Its lanes and
  merge carry none of late changes 1 to 3.
- The engine of eco1 has no frozen check, because its layout is the base
  engine's own DEF, which the sign-off refuses to compare with itself
  (signoff-engine-eco1-01). The lane's revision has its own.
- With one translator, the accumulator bank's same-address forward path and
  the sequencer's second-entry path cannot be reached. They are kept so that
  ``TRANSLATORS`` = 2 still builds.
- No run covers an engine placed mirrored or rotated, and the bump phase
  above is given for the engine as drawn.
