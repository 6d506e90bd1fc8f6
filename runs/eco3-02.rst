eco3-02: late change 3 again, on four masks
===========================================

``make eco3`` again on the same routed levels of eco2 (the lane of eco1 from
``lane-09``, the engine of eco2 from ``engine-11``), at the default thread
count, with two changes to the scripts. They answer two findings of the
release 1.1 review about ``eco3-01``.

Why the sign-off counted a removed cell
---------------------------------------

The sign-off of ``eco3-01`` gave ``cells_removed`` 1 in the lane and in the
engine. Its frozen check writes each layout out as a table of cells and as a
netlist. The two tables of cells (``frozen/start.txt`` and
``frozen/final.txt``) are the same, byte for byte, in both levels, so no cell
moved or went. The netlists differ in the used spares and in one line:

::

  < TIELOx1_ASAP7_75t_L \u_regs.u_revision.g_bit[0].u_low  (.L(\u_regs.u_revision.g_bit[0].low ));
  > TIELOx1_ASAP7_75t_L \u_regs.u_revision.g_bit[0].u_low  ();

``eco3-01`` moved the net of version bit 0 from this TIELO to the TIEHI of its
pair and left the TIELO on no net. A cell with no connection is written like
the fill and the taps, and the netlist count takes it for a cell without
function. The counted cell is ``u_regs.u_revision.g_bit[0].u_low`` in the
lane and ``u_ring_core.u_revision.g_bit[0].u_low`` in the engine. The flow's
own netlist (``final.v``) and the hand-off copy still held the cell, with the
same empty port list, and every other cell of the DEF but the fill. A netlist
reader for chip LVS that drops such instances would miss it, however.

``flow/eco3_map.py`` now moves the loads of a changed bit to the net of the
other tie instead, so both ties keep a net, as in every earlier revision.
The loads of bit 0 moved from ``g_bit[0].low`` to ``g_bit[0].high`` (one pin
in the lane, two in the engine). In the new ``final.v`` of both levels every
placed cell but the fill is an instance, and only the taps have no
connection.

Why M4 and V3 changed
---------------------

The D net of ``cfg_error`` (``_27312_``) gains a pin, so it was to grow by a
branch from its old pin nearest to the new one. In ``eco3-01`` the router
reported violations between that branch and its own net at the anchor
(``_47445_/Y``), and the session blamed the anchor. The other pin was then
found shut in, and with both avoided the net was routed anew on M2 and M3,
which took its M4 wire away. The violations were a metal spacing on M1 and a
short, both between ``_27312_`` and ``_27312___branch``, which become one net
in the splice.

``flow/metal_eco.tcl`` now lets every violation between a branch and its own
net pass, as it already did for shorts. The spliced layout is checked whole
by the router afterwards, so nothing is waived in the result. A net that
would lose every anchor now stops the session instead of being routed anew.

::

  try 1: the next avoids u_input.closed\[5\]$_SDFFE_PP0P_/SI
  try 2: the next avoids remap4235/A remap4235/B
  metal_eco: branch of _27312_ from _47445_/Y
  metal_eco: 6 nets grow by a branch: _05896_, _05895_, _05894_, _05893_, _05892_, _27312_
  def_splice: 5 nets routed anew, 5 new nets, 6 nets grown by a branch
  def_compare: net _27312_ changed, 3 pins, wires on M1 M2 M3 M4
  def_compare: 32109 nets before, 32114 after, 16 differ, 16 of them changed by the edits   (lane)
  def_compare: 23333 nets before, 23333 after, 2 differ, 2 of them changed by the edits     (engine)

The spares, gates and island are those of ``eco3-01``, and so are the
anchors of the five address branches. Both spliced layouts passed the router's own rule check, and
the components, pins and special nets of both DEFs are unchanged.

Masks that differ
-----------------

``flow/gds_layers.py`` against the GDS of eco2:

================ ========= ============================ ============================
GDS layer        mask      lane, XOR shapes             engine's own cell
                           (``eco3-01``)
================ ========= ============================ ============================
20/0             M2        113 (114)                    2
21/0             V1        39 (38)                      2
25/0             V2        194 (197)                    2
30/0             M3        97 (98)                      1
35/0             V3        -- (2)                       --
40/0             M4        -- (1)                       --
================ ========= ============================ ============================

Four masks change, M2, M3, V1 and V2, and every other layer is the same.
V3 and M4 join the frozen layers of ``pwt_lane_eco3``. The engine's frozen
layers already began at V3, and its own cell changes on the same four
layers as before, so they stay. ``runs/eco3-02-diff.png`` shows the lane's
changed masks.

.. image:: eco3-02-diff.png
   :width: 480

Timing before sign-off
----------------------

``flow/changed_timing.tcl`` and the final reports, with the flow's extracted
parasitics:

=============================================== ============== ============== ==============
figure (flow, extracted)                        eco2 (lane of  eco3-01        eco3-02
                                                eco1)
=============================================== ============== ============== ==============
hold, FF, whole lane                            +9.05 ps       +9.1 ps        +9.05 ps
setup, SS, whole lane                           +2.39 ps       +2.4 ps        +2.40 ps
hold, FF, at ``status[4]``/D                    --             +67.2 ps       +67.0 ps
setup, SS, through ``status[4]``                +249.1 ps      +111.2 ps      +111.0 ps
hold, FF, whole engine                          +12.1 ps       +12.1 ps       +12.11 ps
setup, SS, whole engine                         --             --             +76.05 ps
=============================================== ============== ============== ==============

The base layouts and the routed levels of eco1 and eco2 are unchanged
(their DEF and GDS have the checksums of the project's build). The sign-off
runs of this layout follow.

Sign-off
--------

Both levels were signed off on this layout in whole runs, each into its own
folder, the engine after the lane, whose report its levels, power and drop
checks read:

::

  signoff run signoff/pwt_lane_eco3.toml --out build/signoff/pwt_lane_eco3 -j 6
  SIGNOFF PASS pwt_lane_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
  signoff run signoff/pwt_engine_eco3.toml --out build/signoff/pwt_engine_eco3 -j 6
  SIGNOFF PASS pwt_engine_eco3: 31 passed; not applicable: antenna, rebuilt, faults

The engine's power (536.23 mW) and drop (1.86%) are those of release 1.1.

================================ ======================== ========================
figure (sign-off)                ``pwt_lane_eco3``        ``pwt_engine_eco3``
                                 (release 1.1)            (release 1.1)
================================ ======================== ========================
cells_added                      0 (0)                    0 (0)
cells_removed                    0 (1)                    0 (1)
cells_resized                    0 (0)                    0 (0)
cells_moved                      0 (0)                    0 (0)
nets_rerouted                    16 (15)                  2 (1)
frozen layers, 0 changes         V3 to V9 (V4 to V9)      V3 to V9 (V3 to V9)
placed_cells                     31,455 (31,455)          22,333 (22,333)
setup, func, SS                  +16.7 ps (+16.7 ps)      +81.6 ps (+81.6 ps)
hold, func, FF                   +5.65 ps (+5.65 ps)      +5.89 ps (+5.89 ps)
DRC, router violations           0, 0                     0, 0
================================ ======================== ========================

Both ties of version bit 0 now have a net, so no cell is counted as removed,
and the rerouted nets are now as many as the DEF comparison finds changed
at each level (16 and 2).
