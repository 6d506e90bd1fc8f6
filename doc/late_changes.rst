Late changes
============

The functional changes of *Late changes* in the specification are made on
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
eco3     both       STATUS bit 4 also for table selects 6 and 7,     ``eco/eco3_table_refusal.patch``
                    version 3 at both levels; metal only
eco4     pwt_engine the ring node drops a lone beat for this node,   ``eco/eco4_lone_beat.patch``
                    engine version 4; lanes as in eco3; metal only
1g2      pwt_engine the 1.2 GHz grade's engine, built from the base  ``eco/1g2_lone_beat.patch``
                    RTL, gets eco4's change to the ring node alone,
                    engine version 5; the grade's lanes; metal only
======== ========== ================================================ ==================================

Revision eco1 changes only the lane. The engine of eco1 is the frozen engine
database around the changed lanes, so its GDS is merged again and its timing
views and constraints are written again with the eco1 lanes inside. Revision
eco2 adds the engine's change to eco1, eco3 adds the lane's refusal flag
and the version of both levels to eco2, and eco4 mends the engine's ring node
of eco3. The 1.2 GHz grade is built from the base RTL, and its delivered
engine carries the ring node's change of eco4 and nothing of eco1 to eco3
(*Late change 4 on the 1.2 GHz grade*). Each patch sets the versions of the
levels that it changes (*Versions* in the interface document), so LANE_INFO
and ENGINE_INFO tell the revisions apart.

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
   repaired at this step. Spares and the revision-ID ties are
   ``dont_touch`` in the database, so the update keeps them, and
   ``flow/eco_scan.py`` copies every spare with its tie nets from the routed
   netlist into the new one and leaves the spare flops in their chains. A
   revision therefore keeps every spare that it does not use, and ``make
   checks-eco1`` (and the others) compare the spares and their places with
   the base (``scripts/check_spares.py``).
5. The routed repair (``flow/eco.tcl``), the fill and final views
   (``flow/finish.tcl``) and the GDS follow as in the base flow. The
   abstract, pin order and timing views are written again, one corner a
   session, the engine's abstract with M6 open over the reserved groups.

Each revision has its own sign-off configuration
(``signoff/pwt_lane_eco1.toml``, ``signoff/pwt_engine_eco1.toml``,
``signoff/pwt_engine_eco2.toml``, for eco3 ``signoff/pwt_lane_eco3.toml``
and ``signoff/pwt_engine_eco3.toml``, and for eco4
``signoff/pwt_engine_eco4.toml``) with the base limits, a ``[frozen]`` table
against the base database and a goal of at most 1% of the level's cells
moved. The engine of eco1 is the exception. Its layout is the base engine's
own, which sign-off will not compare with itself, so it has no frozen table.
Each engine configuration names its own power workload, because the
revisions' bench runs carry their cases folder and versions in their names. ``make
signoff-eco`` runs them, each engine after its lane (``SIGNOFF_PARALLEL`` of
them side by side), and then the project's own checks on each revision
(``make checks-eco1`` to ``make checks-eco4``).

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

The cases of every revision come from the model with rounding
(``model/gen_cases.py --rounding``), and the patched bench reads them from the
folder that ``+cases`` names. Every run of a revision also names the versions
that the revision must read (``+lane_version=2`` in eco1, for example), and
the bench checks LANE_INFO of all six lanes and ENGINE_INFO against them.
Revisions eco2 and eco3 also run every test with ``+credit_reserve=1``, under
which the bench fails if the receiver ever holds more than 15 beats. The
patch of eco2 adds an assertion that the merge never takes a beat with one
credit left.

Late change 3
-------------

In revision eco3 a TABLE_LO read or TABLE_HI write with a table select of 6
or 7 sets STATUS bit 4, the flag that a refused access already sets. The
access still gives ERROR and changes nothing else, and both levels read
version 3. The patch ``eco/eco3_table_refusal.patch`` applies to the sources
of eco2, after the patches of eco1 and eco2. Its RTL change is one term at
the flag's set input in ``pwt_lane_regs``::

  status_set[4] = access && (refused || bad_table)

``bad_table`` is the decode that already turns such an access into ERROR, so
the new logic is an OR and an AND at most, beside the flag's flop. The
package gives ``LANE_VERSION`` and ``ENGINE_VERSION`` the value 3, which the
tie-cell wrappers take as their parameter.

The change is made in the metal and via layers only. The term comes from
spare gates of the routed lane, and the version bits move to the other cell
of their tie pairs at both levels. At source level, ``make eco3-source``
builds the revision's sources, cases and design descriptions, and its
sign-off configurations (``signoff/pwt_lane_eco3.toml`` and
``signoff/pwt_engine_eco3.toml``) run the design and bench checks.

The patch also changes the model, which sets the flag for these accesses and
gives the new versions, and the case generator. Its ``regs`` case now makes
both accesses with both selects in every lane. After each access it reads
STATUS, clears bit 4 by writing 1 to it and reads again, checks that a clear
of bits 3:0 leaves bit 4 set, and reads TABLE_ADDR to show that the word
address has not moved. A TABLE_HI write to every lane at once follows. Then,
with lanes 1 to 5 left at select 7, lane 0 makes a legal table read and
write and lane 1 reads and writes unknown addresses, and every lane's STATUS
must still read bit 4 clear.

``make eco3-bench-on-eco2`` runs the ``workload`` and ``regs`` runs of
eco3's bench on the RTL of eco2 in the four-state simulator. It passes only
if both fail, with messages that name the engine's version and, for every
lane, its version and a STATUS read without bit 4.

============ ======== ==============================================================
run          failures reason
============ ======== ==============================================================
``workload`` 7        the versions of the engine and the six lanes, first
                      ``ENGINE_INFO 00001602, status 0, expected version 3``
``regs``     57       15 on the versions, then 42 STATUS reads without bit 4, 7 in
                      each lane, such as ``read 00000003 got 00000200, expected
                      00000210``
============ ======== ==============================================================

The bench stops a run after 25 failures, so the target raises the limit
(``+max_failures``) to let every lane show.

On the RTL of eco3 the same bench passes, both in the sign-off's bench check
(``signoff run signoff/pwt_engine_eco3.toml --only lock,design,bench``) and
in the four-state simulator.

``make eco3-mutants`` applies each patch of ``tests/eco3_mutants`` to a copy
of eco3's RTL and runs the bench, ``regs`` and ``workload`` first, until a
run fails. It passes only if the unchanged RTL passes every run and every
mutant fails one.

=========================== ============================================ =================
mutant                      change                                       caught by
=========================== ============================================ =================
``term_dropped``            the new term left out                        ``regs``, lane 0
``select_6_only``           only select 6 sets the flag                  ``regs``, lane 0
``bit_3``                   the term sets bit 3 instead of bit 4         ``regs``, lane 0
``not_gated_by_access``     the term not gated by the access             ``regs``, lane 1
``table_lo_read_only``      only the TABLE_LO read sets the flag         ``regs``, lane 0
``table_hi_write_only``     only the TABLE_HI write sets the flag        ``regs``, lane 0
``every_error``             every ERROR sets the flag, unknown           ``regs``, lane 1
                            addresses too
``lane_version_bit_2``      lane version 7, bit 2 wrong                  ``regs``, LANE_INFO
``engine_version_bit_1``    engine version 1, bit 1 wrong                ``regs``, ENGINE_INFO
=========================== ============================================ =================

All nine are caught. Without the last group of requests of ``regs`` (lanes
left at select 7 while others are accessed) ``not_gated_by_access`` and
``every_error`` survive every run. The register bus carries every access's
address to all six lanes, so an ungated term sets the flag in a lane that
was never accessed, and nothing else in the cases looks for that. Elsewhere
in the cases, a lane's STATUS is read after an unknown address only once a
refusal has set the bit anyway.

How eco3 is built
~~~~~~~~~~~~~~~~~

``make eco3`` starts from the routed levels of eco2, the lane of eco1 and
the engine of eco2. It synthesizes the patched RTL of both levels, but only
as the reference of the equivalence check: nothing of that netlist goes into
the layout. In the routed lane the new term is one more input on the D pin
of ``status[4]``::

  status[4].D' = status[4].D | (cfg_error.D & known)

``cfg_error.D`` is already ``access && error`` under the reset, and
``known`` (address 7 or below) takes the unknown addresses out of the errors,
so the term is exactly ``access && (refused || bad_table)`` with the reset
applied. ``known`` is the NOR of ``address[7:3]``, which the registers'
inverted outputs give with two NAND2, a NOR2 and an AND2. With the AO21 that
ORs the term in, that is five gates, all from the spare island nearest to
the two registers. ``flow/eco3_map.py`` finds the registers, nets and island
in the routed DEF and writes the edits. For every version bit that changes
(bit 0, from 2 to 3) it also moves the bit's loads to the net of the other
cell of its tie pair, in the lane and in the engine. Both ties keep a net,
because a tie on no net is written in the netlist like fill, and the
sign-off's netlist comparison then counts it as a removed cell
(``runs/eco3-02.rst``).

``flow/metal_eco.tcl`` then works in a scratch session read from the routed
DEF. After the edits, every net that they leave alone is turned into special
wiring with exactly its shapes, so the router can neither move nor reroute
it. A net that only gains pins (an address register's output, say) keeps its
wires too: its new pins and the old pin nearest to them form a branch net,
which is routed on its own and later joined to it. Nets that lose pins (the
islands' tie nets, the old D net, the version bit's old net) and the new nets
are routed anew. Everything is routed on M2 and M3 only. If the router finds a
pin shut in, or a branch keeps violations with other nets that it can't mend
among the held wires, the session starts again with that anchor avoided.
Violations between a branch and its own net are left to the check of the
spliced layout, since the two become one net. A net with every anchor avoided
stops the session, because routed anew it would lose its old wires.
``flow/def_splice.py`` puts the changed nets' records from the scratch DEF
into the routed DEF and adds each branch to its net, and
``flow/metal_finish.tcl`` reads the result, checks it with the router's own
rule check, and writes the database, netlist, parasitics and timing reports.
``flow/def_compare.py`` must then find the components, pins and special nets
unchanged and no net changed but the edited ones, and ``flow/gds_layers.py``
lists the GDS layers that differ from eco2's: M2, M3, V1 and V2 in both levels
(``runs/eco3-02.rst``).

Late change 4
-------------

A ring packet is two beats, and a lone beat after an idle cycle is the tail
of a packet that a ring reset cut. If it is a request for this node, the
node must drop it without a reply (*Register ring* in the interface
document). Up to eco3 the ring node broke that rule while it was serving a
request or saw the core in reset: its in-place refusal turned the beat into
a NOT_SERVED header at the decode stage, without looking for a data beat
behind it, and sent it as a one-beat packet. For example, a read of lane 4
(``00400000`` and its data beat), three idle cycles and a lone ``0064c933``
gave ``0964c933`` with ``ring_out_valid`` high for one cycle four ring cycles
later, before the read's reply. The serving path already dropped a lone beat
for this node, because its DATA state checks for the data beat.

In eco4 the decode stage calls a header for this node with no valid beat in
the stage behind it lone, and the output register's valid bit is cleared for
it, whatever the node is doing. The data beside the low valid bit is left as
it was, since it is never used. The engine reads version 4, and the lanes are
those of eco3. The patch ``eco/eco4_lone_beat.patch`` applies after the
patches of eco1 to eco3::

  lone = for_node && !stage_valid[1]
  ring_out_valid.D' = ring_out_valid.D && !lone

The bench gains a run, ``+test=ring_lone``, with lone beats for this node at
an idle node, 1 to 16 idle cycles after a request that is being served, and
during a core reset. Lone beats for other nodes must come out as one-beat
packets with the hop count less one, whole requests during a core reset must
get NOT_SERVED with a zero data beat, and requests after ring resets at
offsets 0 to 7 must be served or lost, never refused. Random register
accesses among passing packets, 30% of them lone, follow. The monitor fails
on any beat in the place of a lone beat for this node, and the run ends by
counting every lone beat. The sign-off takes at most twelve bench runs, so the
revision adds one, at ``+ring_ns=1 +seed=14``, where every one of the 16
distances to a served request fails on eco3 (at 10 ns only the first eight
do, because later ones fall after the reply).

``make eco4-bench-on-eco3`` runs it on the RTL of eco3 and passes only if it
fails with the two beats above and ``0123358a`` answered as ``0923358a``
(besides ENGINE_INFO reading 3). The case of a lone beat in the first ring
cycles after the node's own ring reset cannot fail on eco3: the node's view
of the core is synchronized again by the time the first beat after the reset
is decoded, so requests in those cycles are lost or served and never refused.
The run still covers those cycles, and a copy of the RTL with the
synchronization delayed by two more cycles failed there without the mend and
passed with it. ``make eco4-mutants`` applies each patch of
``tests/eco4_mutants`` to eco4's RTL and runs the bench until a run fails:

=========================== ============================================ =========================
mutant                      change                                       caught by
=========================== ============================================ =========================
``lone_dropped``            the drop left out                            ``ring_lone``, served
``one_cycle_late``          the valid bit cleared one cycle late         ``ring_lone``, served
``core_up_only``            lone beats dropped only while the core is up ``ring_lone``, core reset
``any_node``                a lone beat for any node dropped             ``ring_lone``, other nodes
``wrong_stage``             the data beat looked for one stage early     ``ring_lone``, no data
                                                                         beat
``no_data_check``           every header for this node dropped           ``ring_lone``, no data
                                                                         beat
``engine_version_bit_2``    engine version 0, bit 2 wrong                ``ring_lone``, ENGINE_INFO
=========================== ============================================ =========================

All seven are caught. The first four pass every other run of the bench.

How eco4 is built
~~~~~~~~~~~~~~~~~

``make eco4`` starts from the routed engine of eco3 and works as eco3 does.
In the routed engine the new term needs two gates::

  ring_out_valid.D' = ring_out_valid.D && NAND2(refused_data.D, stage_valid[1].QN)

``refused_data.D`` is the in-place refusal under the reset, and the inverted
output of ``stage_valid[1]`` says that no data beat follows. A served header
never reaches the output, so the refusal covers every lone beat for this
node that could leave. ``flow/eco4_map.py`` takes the NAND2 and AND2 from the
spare island nearest to the valid register, 26.5 um away, and moves the loads
of version bits 0, 1 and 2 to the other tie of their pairs (3 to 4). The
changed nets are routed on M2 and M3 with every other net held, and the DEF
comparison finds 13 nets changed, all of them by the edits. M2, M3, V1 and V2
differ from eco3's GDS (``runs/eco4-01.rst``). The new paths are on
``ring_clk`` and have 64 ps of hold slack at FF in the flow.


Late change 4 on the 1.2 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1.2 GHz grade is built from the base RTL, so its ring node breaks the
rule in the same way. Its delivered engine gets the change of eco4 and
nothing else: ``eco/1g2_lone_beat.patch`` is eco4's change of
``pwt_ring_side`` and of the bench on the base RTL, with the engine's version
set to 5, a value that no other revision reads. The grade's lanes keep
version 1 and are not changed.

``make eco-1g2`` (part of ``make layouts-1g2``) starts from the grade's routed
engine and works as ``make eco4`` does, with the grade's constraints and lane
views: ``flow/eco4_map.py`` takes the NAND2 and AND2 of spare island
``spare_10``, 25.3 um from the valid register, and moves the load of version
bit 2 to the high tie of its pair (1 to 5). The DEF comparison finds 9 nets
changed, all of them by the edits, and every cell in place. M2, M3, V1 and
V2 differ from the grade's GDS (``runs/eco1g2-01.rst``). The new paths are on
``ring_clk`` with 61 ps of hold slack at FF in the flow, and the moved
version bit has 61 ps at FF and 414 ps of setup at SS on ``clk``.

The grade's bench gains the lone-beat run at ``+ring_ns=1 +seed=14``, its
twelfth. It passes on the changed grade, and ``make eco-1g2-bench-on-base``
passes only if it fails on the grade's base RTL with the beats of the defect
(``0064c933`` answered as ``0964c933`` while a request is served, and
``04ee845b`` as ``0dee845b`` in a core reset) and ENGINE_INFO reading 1. It
is in CI. The mutants of eco4 are not run on the grade's RTL; the ring node's
change is the same text as eco4's.
