eco4-01: late change 4, a lone ring beat for this node dropped
==============================================================

``make eco4`` on the routed engine of eco3 (``eco3-02`` on ``engine-11``), at
the default thread count. The lanes are those of eco3 and do not change.

The defect
----------

A read of lane 4 (``00400000`` and its data beat), three idle cycles and a
lone ``0064c933`` (hop 0, a request for this node) gave ``0964c933`` on
``ring_out`` with ``ring_out_valid`` high for one cycle, four ring cycles
after the lone beat, and then the read's reply ``08400000``. The same lone
beat during a core reset (``04ee845b``) came out as ``0dee845b``. The
specification drops a lone beat for this node without a reply. In
``pwt_ring_side`` the in-place refusal (``refuse = for_node && !serve``)
turned any header for this node into a NOT_SERVED reply at the decode stage
without looking at the stage behind it, where a missing data beat already
shows. The serving path was right, because its DATA state checks for the
data beat.

The fix clears the output's valid bit for a header for this node with no
valid beat behind it (``lone``), whatever the node is doing, and leaves the
data path as it was. The engine reads version 4.

The bench
---------

The new run ``ring_lone`` was written from the interface document, not from
the RTL. ``make eco4-bench-on-eco3`` runs it on the RTL of eco3::

  seen: unexpected beat 0964c933 on ring_out in the place of lone beat 0064c933
  seen: unexpected beat 0dee845b on ring_out in the place of lone beat 04ee845b
  seen: unexpected beat 0923358a on ring_out in the place of lone beat 0123358a
  eco4-bench-on-eco3: the bench of eco4 fails on the RTL of eco3

On eco4's RTL it passes with 32 of 32 lone beats for this node dropped and
20 of 20 for other nodes passed, and every other run of the bench passes as
before. Seeds 1 to 10 at ``+ring_ns=1`` and ``+ring_ns=10`` were run once
outside make: all 20 pass on eco4 and fail on eco3, in the Verilator build and
in the four-state simulator. At 10 ns only the first eight distances to a served
request fail on eco3, so the sign-off's run is the one at 1 ns.
``make eco4-mutants`` catches all seven mutants, the four that only change
the drop with ``ring_lone`` alone (*Late changes*).

One case of the defect report could not be shown: a lone beat for this node
in the first ring cycles after the node's own ring reset. The two-flop
synchronizer of the core's state is released with the three pass stages, so
the core already looks up when the first beat after the release is
decoded. Requests at offsets 0 and 1 after the release are lost and those at
2 to 7 are served, and none is refused. With the synchronizer delayed by two
more flops in a copy of the RTL (not kept), the unmended copy failed that part
of the run and the mended one passed.

The layout
----------

::

  eco4_map: version 3 to 4
  eco4_map: version bit 0: 2 loads from ...g_bit\[0\].high to ...g_bit\[0\].low
  eco4_map: version bit 1: 2 loads from ...g_bit\[1\].high to ...g_bit\[1\].low
  eco4_map: version bit 2: 1 loads from ...g_bit\[2\].low to ...g_bit\[2\].high
  eco4_map: island spare_10, 26.5 um from u_ring_side.ring_out_valid$_DFF_P_
  eco4_map: gates spare_10_nand2x1_1 (NAND2x1_ASAP7_75t_L), spare_10_and2x2_1 (AND2x2_ASAP7_75t_L)
  metal_eco: 13 changed nets
  metal_eco: 2 nets grow by a branch: _18295_, _04985_
  metal_finish: 0 routing violations
  def_compare: 806308 components unchanged
  def_compare: 23333 nets before, 23335 after, 13 differ, 13 of them changed by the edits
  20/0 differs in pwt_engine: 63 XOR shapes, 0.4934 um2     (M2)
  21/0 differs in pwt_engine: 30 XOR shapes, 0.0097 um2     (V1)
  25/0 differs in pwt_engine: 103 XOR shapes, 0.0334 um2    (V2)
  30/0 differs in pwt_engine: 51 XOR shapes, 1.9538 um2     (M3)

The two nets that gain a pin (the refusal register's D net and the inverted
output of ``stage_valid[1]``) kept their wires and grew by a branch; the
session needed no restart. The scratch session's own count of 25,099
violations is that of the held wiring checked as special nets, as in eco3;
the spliced layout has none. ``runs/eco4-01-diff.png`` shows where the masks
differ, in the spine near the ring node.

=============================== ============ ============
layout tool's timing            eco3         eco4
=============================== ============ ============
func setup at SS                +76.05 ps    +76.05 ps
func hold at FF                 +12.11 ps    +12.11 ps
new ``ring_clk`` paths, hold    --           +64.33 ps
new ``ring_clk`` paths, setup   --           +9,462 ps
version paths, hold (``clk``)   --           +60.86 ps
=============================== ============ ============

The sign-off of ``pwt_engine_eco4`` is recorded in ``signoff-eco4-01.rst``.
