eco3-01: late change 3 in metal and via layers only
===================================================

``make eco3`` at commit ``6f7a9f0`` (the scripts as in ``33522ec``), on the
routed levels of eco2 built from ``lane-09`` and ``engine-11``: the lane of
eco1 and the engine of eco2. The patched RTL of both levels was synthesized
for the equivalence check only. The change itself went into the routed DEF
of each level (the late changes document, *How eco3 is built*).

Spares and ties used
--------------------

::

  eco3_map: version 2 to 3
  eco3_map: version bit 0: u_regs.u_revision.g_bit\[0\].low from u_regs.u_revision.g_bit\[0\].u_low to u_regs.u_revision.g_bit\[0\].u_high
  eco3_map: island spare_08, 9.9 um from the middle of u_regs.status\[4\]$_SDFF_PP0_ and u_regs.cfg_error$_SDFF_PP0_
  eco3_map: gates spare_08_nand2x1_1 (NAND2x1_ASAP7_75t_L), spare_08_nand2x1_2 (NAND2x1_ASAP7_75t_L), spare_08_nor2x1_1 (NOR2x1_ASAP7_75t_L), spare_08_and2x2_1 (AND2x2_ASAP7_75t_L), spare_08_ao21x1_1 (AO21x1_ASAP7_75t_L)

In the engine only the version moved, bit 0 of ``u_ring_core.u_revision``
from its TIELO to its TIEHI. The lane used five of the 288 spares, and the
engine none of its 256.

Nets routed
-----------

The lane's scratch session held 32,096 nets as special wiring and routed 16
changed nets on M2 and M3: five new nets of the term, the D net of
``status[4]`` and the island's two tie nets (which lost pins), the version
bit's two nets, the outputs of the five address registers, as branches
joined to the nets they grow, and the D net of ``cfg_error``, which was to
grow by a branch as well. The router found pins shut in three times, and the
session started again each time with the anchor avoided:

::

  try 1: the next avoids u_input.closed\[5\]$_SDFFE_PP0P_/SI
  try 2: the next avoids _47445_/Y remap4235/A remap4235/B
  try 3: the next avoids u_regs.cfg_error$_SDFF_PP0_/D

With both of its pins avoided, the D net of ``cfg_error`` had no anchor left
and was routed anew. The engine's session routed the version bit's two nets.
The router's own check of both spliced layouts found no violation, and the
DEF comparison with eco2 found only the edited nets changed:

::

  def_compare: 332141 components unchanged
  def_compare: 354 pins unchanged
  def_compare: 2 specialnets unchanged
  def_compare: 32109 nets before, 32114 after, 16 differ, 16 of them changed by the edits   (lane)
  def_compare: 806308 components unchanged
  def_compare: 396 pins unchanged
  def_compare: 2 specialnets unchanged
  def_compare: 23333 nets before, 23333 after, 2 differ, 2 of them changed by the edits     (engine)

Masks that differ
-----------------

``flow/gds_layers.py`` compared the GDS of eco2 and eco3 cell by cell and
then flat where they differ:

================ ========= ====================== =========================
GDS layer        mask      lane, XOR shapes       engine's own cell
================ ========= ====================== =========================
20/0             M2        114                    2
21/0             V1        38                     2
25/0             V2        197                    2
30/0             M3        98                     1
35/0             V3        2                      --
40/0             M4        1                      --
================ ========= ====================== =========================

Every other layer, the base layers, M1 and V4 to M9 among them, is the same.
M1 holds new vias down to the cells' pins, but their landings lie inside the
pins, so its mask does not change. V3 and M4 changed only where the D net of
``cfg_error`` lost its old wire on M4, after both of its anchors were shut in;
a branch from a third point would have left M4 and V3 as they were. The
engine's GDS holds the eco3 lanes, so its full mask set differs on the
lane's six layers. ``runs/eco3-01-diff.png`` shows where the lane's masks
changed: the branches run from the address registers near the register
pins up to the island beside ``status[4]``.

.. image:: eco3-01-diff.png
   :width: 480

Timing before sign-off
----------------------

``flow/changed_timing.tcl`` timed the paths through every connected cell at
FF and SS with the extracted parasitics, in both modes. The flow's whole-level
figures come from its final report.

=============================================== ============== ==============
figure (flow, extracted)                        eco2 (lane of  eco3
                                                eco1)
=============================================== ============== ==============
hold, FF, whole lane                            +9.1 ps        +9.1 ps
setup, SS, whole lane                           +2.4 ps        +2.4 ps
hold, FF, at ``status[4]``/D                    --             +67.2 ps
setup, SS, through ``status[4]``                +249.1 ps      +111.2 ps
hold, FF, whole engine                          +12.1 ps       +12.1 ps
=============================================== ============== ==============

The sign-off runs are in ``signoff-1.1-01``.
