Late changes
============

The two functional changes of *Late changes* in the specification are made on
the routed databases of the frozen base revision. The base RTL, scripts and
databases stay as they are, so ``make`` still rebuilds the base, and each
change is a patch under ``eco/`` that the build applies to a copy.

======== ========== ================================================ ==================================
revision level      change                                           patch
======== ========== ================================================ ==================================
eco1     pwt_lane   narrowing rounds to nearest, ties away from      ``eco/eco1_rounding.patch``
                    zero, then saturates
eco2     pwt_engine the merge stops while fewer than two output      ``eco/eco2_credit_reserve.patch``
                    credits remain; lanes as in eco1
======== ========== ================================================ ==================================

Revision eco1 changes only the lane. The engine of eco1 is the frozen engine
database around the changed lanes, so its GDS is merged again and its timing
views and constraints are written again with the eco1 lanes inside. Revision
eco2 adds the engine's change to eco1.

How a revision is built
-----------------------

``make eco1`` and ``make eco2`` run these steps for each changed level.

1. ``rtl/``, ``tb/`` and ``model/`` are copied to ``build/eco/REVISION/source``
   and the revision's patches are applied there. The model writes the
   revision's bench cases with rounding into the copy's ``tests/cases``, and
   ``flow/eco_design.py`` writes the revision's design description, which
   points the bench at those cases.
2. The changed level is synthesized from the copy with the base flow's
   settings.
3. ``flow/eco_scan.py`` gives every flop of the new netlist the scan cell,
   scan enable and scan input of the same flop in the routed netlist, traced
   through its buffers and inverters, and drives each scan output from the
   flop that ends its chain. Without that, the netlist update would see the
   chains as changed and undo them.
4. ``flow/eco_update.tcl`` reads the base routed database, removes the fill
   and takes the new netlist in. Registers keep their names, so the logic in
   front of each register is compared with the routed logic, and only what
   differs is replaced: cells that still serve keep their places and wires,
   and new cells are placed next to their pins and routed. Nothing else is
   repaired at this step.
5. The routed repair (``flow/eco.tcl``), the fill and final views
   (``flow/finish.tcl``) and the GDS follow as in the base flow. The
   abstract, pin order and timing views are written again, one corner a
   session, the engine's abstract with M6 open over the reserved groups.

Each revision has its own sign-off configuration
(``signoff/pwt_lane_eco1.toml``, ``signoff/pwt_engine_eco1.toml``,
``signoff/pwt_engine_eco2.toml``) with the base limits, a ``[frozen]`` table
against the base database and a goal of at most 1% of the level's cells
moved. The engine of eco1 is the exception. Its layout is the base engine's
own, which sign-off will not compare with itself, so it has no frozen table.
Each engine configuration names its own power workload, because the
revisions' bench runs carry their cases folder in their names. ``make
signoff-eco`` runs them one level at a time, and then the project's own
checks on each revision (``make checks-eco1``, ``make checks-eco2``).

The narrowing change
--------------------

The first version of the patch added 2^(s-1), less one for a negative sum,
to the 40-bit sum and then shifted. That put a 41-bit carry chain and the
decode of the shift in front of the shifter, and the routed lane missed setup
by 519 ps on the 33 narrowing registers (eco1, first build). The patch now
shifts as before and rounds afterwards: the shifted value goes up by one
where the dropped bits reach half, and for a negative sum where they exceed
half, so only a 16-bit increment follows the shifter. The saturation allows
for the one step that the increment can move: +32767 rounded up saturates,
and -32769 rounded up gives -32768 without saturating. The rounding part is a
module of its own (``pwt_narrow_round``), two instances in ``pwt_narrow``. It
was checked against the model's narrowing on 202,016 values, all shifts from
0 to 31 and the values around both saturation limits, before it went into
the lane.

The bench
---------

The cases of both revisions come from the model with rounding
(``model/gen_cases.py --rounding``), and the patched bench reads them from the
folder that ``+cases`` names. Revision eco2 also runs every test with
``+credit_reserve=1``, under which the bench fails if the receiver ever holds
more than 15 beats. The patch of eco2 adds an assertion that the merge never
takes a beat with one credit left.
