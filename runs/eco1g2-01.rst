eco1g2-01: late change 4 on the 1.2 GHz grade
=============================================

``make eco-1g2`` on commit ``f9b9f1d``, on the grade's routed engine
(``engine-1g2-04``, rebuilt from committed files on this machine by ``make
layouts-1g2``), at the default thread count. The grade's lanes
(``lane-1g2-02``) do not change.

The defect
----------

The grade is built from the base RTL, so its ring node answered a lone beat
for this node with a one-beat NOT_SERVED reply while it was serving a
request or saw the core in reset, as revisions base to eco3 do
(``eco4-01.rst``). In the defect report's example, a read of lane 3 (``00300000`` and its data
beat), three idle cycles and a lone ``042c6215`` gave ``0d2c6215`` on
``ring_out`` for one cycle four ring cycles after the lone beat, before the
read's reply ``08300000``.

The change is eco4's: the output's valid bit is cleared for a header for
this node with no valid beat behind it, whatever the node is doing.
``eco/1g2_lone_beat.patch`` carries it on the base RTL with eco4's bench
(the lone-beat run, and the plusarg that points the bench at the revision's
cases), and sets the engine's version to 5. The grade's ``pwt_ring_side``
and testbench are then the same text as eco4's.

The bench
---------

The bench of the grade's design description with the lone-beat run added
(``build/eco/1g2/pwt_engine.json``) was run by ``tests/bench_runs.py`` on the
changed RTL, all twelve runs at ``clk`` 833 ps: all twelve print BENCH PASS
in that simulator, run ``ring`` at ``+ring_ns=1 +seed=8`` included (see
``signoff-1g2-02.rst`` for the sign-off's own runs). The lone-beat run
dropped 34 of 34 lone beats for this node and passed 20 of 20 for other
nodes; of the requests sent 0 to 7 ring cycles after a ring reset, 2 were
lost in the reset and 6 served. At ``+ring_ns=10`` the lone-beat run was run
once outside make, in the same simulator at seeds 14 and 3, and passed on
the changed RTL.

``make eco-1g2-bench-on-base`` runs the lone-beat run on the grade's base
RTL::

  fails: ... BENCH FAIL 60.7 ns: ENGINE_INFO 00001601, status 0, expected version 5
  seen: unexpected beat 0964c933 on ring_out in the place of lone beat 0064c933
  seen: unexpected beat 0dee845b on ring_out in the place of lone beat 04ee845b
  seen: ENGINE_INFO 00001601, status 0, expected version 5
  eco-1g2-bench-on-base: the lone-beat run fails on the grade's base RTL

On the base RTL the run fails 25 times: at each of the 16 distances to a
served request, at the 3 lone beats for this node sent during the core
reset, at 3 among the random accesses, twice at ENGINE_INFO, and once on
the final count of lone beats.

The layout
----------

::

  eco4_map: version 1 to 5
  eco4_map: version bit 2: 1 loads from ...g_bit\[2\].low to ...g_bit\[2\].high
  eco4_map: island spare_10, 25.3 um from u_ring_side.ring_out_valid$_DFF_P_
  eco4_map: gates spare_10_nand2x1_1 (NAND2x1_ASAP7_75t_L), spare_10_and2x2_1 (AND2x2_ASAP7_75t_L)
  metal_eco: 9 changed nets
  metal_eco: 2 nets grow by a branch: _18653_, _04985_
  metal_finish: 0 routing violations
  def_compare: 799903 components unchanged
  def_compare: 28672 nets before, 28674 after, 9 differ, 9 of them changed by the edits
  20/0 differs in pwt_engine: 51 XOR shapes, 0.3657 um2     (M2)
  21/0 differs in pwt_engine: 22 XOR shapes, 0.0071 um2     (V1)
  25/0 differs in pwt_engine: 88 XOR shapes, 0.0285 um2     (V2)
  30/0 differs in pwt_engine: 44 XOR shapes, 1.8657 um2     (M3)

The two nets that gain a pin (the refusal register's D net and the inverted
output of ``stage_valid[1]``) kept their wires and grew by a branch; the
session needed no restart. The scratch session's own count of 27,576
violations is that of the held wiring checked as special nets, as in eco3
and eco4; the spliced layout has none. ``runs/eco1g2-01-diff.png`` shows
where the masks differ, in the spine near the ring node.

=============================== ============ ============
layout tool's timing            grade        grade, eco
=============================== ============ ============
func setup at SS                +21.42 ps    +21.42 ps
func hold at FF                 +24.08 ps    +24.08 ps
new ``ring_clk`` paths, hold    --           +60.96 ps
new ``ring_clk`` paths, setup   --           +9,482 ps
version path, hold (``clk``)    --           +61.45 ps
version path, setup (``clk``)   --           +414.39 ps
=============================== ============ ============

The sign-off of the changed engine (``pwt_engine_1g2``) is recorded in
``signoff-1g2-02.rst``.
