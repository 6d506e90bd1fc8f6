Plane-wave translation engine
=============================

The engine takes the multipole expansion of each source box from the tree
engine, converts it into a 64-term exponential expansion for each of six
directions, translates that expansion to up to 32 target slots per direction,
and returns each target's local-expansion contribution, summed over the six
directions, to the local-evaluation block. It is built from six copies of one
hardened lane (``pwt_lane``), one per direction, around a top level
(``pwt_engine``) that holds the broadcast, the merge tree, the output credit
link and the register-ring node. The process is ASAP7 and the core clock
runs at 1.1 GHz (909 ps).

This document is the specification. The ports, registers and transfer rules
are in *Interfaces*, the floorplan and clocking in *Floorplan and clocking*,
and the review findings in *Design review*.

Directions and lanes
--------------------

Each lane serves one direction, selected by its ``lane_id`` strap.

======== ========= ========================================
lane_id  direction instance
======== ========= ========================================
0        +x        ``u_lane_xpos`` (upper row, west)
1        -x        ``u_lane_xneg`` (lower row, west)
2        +y        ``u_lane_ypos`` (upper row, middle)
3        -y        ``u_lane_yneg`` (lower row, middle)
4        +z        ``u_lane_zpos`` (upper row, east)
5        -z        ``u_lane_zneg`` (lower row, east)
======== ========= ========================================

Number formats
--------------

A coefficient is complex, with a 16-bit two's-complement real and imaginary
part, packed as {imaginary, real} in 32 bits (real in bits 15:0). Two
coefficients share a 64-bit memory word, the one with the even index in bits
31:0. A target sum is complex with 32-bit two's-complement parts, one to a
64-bit word ({imaginary, real}, real in bits 31:0).

Complex products are exact: for a = ar + j ai and b = br + j bi the product
has real part ar*br - ai*bi and imaginary part ar*bi + ai*br, each held in 33
bits. Every narrowing below is an arithmetic right shift of the exact value by
a configured amount followed by saturation to the target width. A value that
saturates is replaced by the largest or smallest value of the target width
and sets a sticky status flag.

We write sat16(x) and sat32(x) for saturation to 16 and 32 bits, and x >>> s
for an arithmetic shift right (rounding toward minus infinity).

Messages
--------

The multipole stream carries 128-bit beats. The first beat of every message
has ``mp_first`` set. Bits 1:0 of that beat give the type.

SOURCE (type 1) has 3 to 15 beats while every count is at most 32, and up
to 27 beats otherwise.

============ ===================================================================
beat         content
============ ===================================================================
0 (header)   [1:0] type, [31:16] source tag, and one 6-bit translation count per
             direction d at bits [8d+37:8d+32] (d = lane_id order +x, -x, +y,
             -y, +z, -z)
1            multipole coefficients M[0] to M[3], M[i] in bits [32i+31:32i]
2            M[4] to M[7]
3 ...        the lists of the directions with a non-zero count, in the order
             +x, -x, +y, -y, +z, -z, each taking ceil(count/16) beats
============ ===================================================================

A list entry is 8 bits, entry i of a direction standing in bits
[8(i mod 16)+7 : 8(i mod 16)] of that direction's beat i/16. An entry holds
the offset o in bits 4:0 and the target slot t in bits 7:5. Unused entries of
a last beat are ignored. A count is 0 to 32; a count from 33 to 63 still takes
ceil(count/16) beats, and only its first 32 entries are used. The source tag
is carried for the sender's bookkeeping and is not used by the engine.

CLOSE (type 2) is one beat: [1:0] type, [10:8] slot, [31:16] target tag. It
asks for the local-expansion contribution of that slot's target and frees the
slot.

A message of type 0 or 3 is one beat and is ignored. Header bits that are not
named here are ignored.

For each CLOSE the engine sends one result of three beats on ``le_``.

============ ================================================================
beat         content
============ ================================================================
0 (header)   [15:0] target tag, [18:16] slot, [24] saturation, [25] tag
             mismatch, other bits zero; ``le_first`` is set on this beat
1            local coefficients L[0] to L[3], L[i] in bits [32i+31:32i]
2            L[4] to L[7]
============ ================================================================

Results leave in the order of their CLOSEs.

Function
--------

Every lane sees every message. Lane d keeps the list of direction d and
ignores the others.

Tables
  Conversion table 0 holds T0[k][j] (k = 0..63, j = 0..7) at entry 8k + j.
  Conversion table 1 holds T1[j][k] at entry 64j + k. Entry e of a 256x64
  table is half e mod 2 of word e/2. The factor F[o][k] of offset o
  (0..31) lives in factor table o mod 4 at entry 64(o/4) + k, so at word
  32(o/4) + k/2.

Multipole-to-exponential pass
  For each term k = 0..63 the conversion engine forms the 40-bit sum
  P[k] = sum over j of T0[k][j] M[j] and stores
  E[k] = narrow(P[k], m2e_shift) in the staging memory.

Translation
  Each list entry (o, t) updates the 64 target sums of slot t:
  q[k] = sat32((E[k] F[o][k]) >>> xlat_shift) for each part, and then
  A[t][k] = sat32(A[t][k] + q[k]) if the term is valid, else A[t][k] = q[k].
  Either way the term becomes valid.

Exponential-to-local pass
  For CLOSE of slot t, with a[k] = sat16(A[t][k] >>> operand_shift) for a
  valid term and a[k] = 0 for an invalid one, the conversion engine forms
  the 40-bit sums S[j] = sum over k of T1[j][k] a[k] and outputs
  L[j] = narrow(S[j], e2l_shift). Every term of slot t is invalid after the
  pass.

Narrowing
  In this revision narrow(x, s) = sat16(x >>> s), which drops the low
  s bits. (The first late change replaces it; see *Late changes*.)

Merge
  The engine adds the six lanes' L[j] part by part and saturates the sum to
  16 bits. The header comes from lane +x. Tag mismatch is set when any lane's
  tag or slot differs from lane +x's. Saturation is set when any lane reports
  saturation. A saturation of the merge itself sets ENGINE_STATUS bit 1
  instead, because the header leaves ahead of the sums.

The 40-bit sums cannot overflow: a product part is at most 2^31 in magnitude
and a sum has at most 64 products. The product of two full-scale values,
(-32768 - 32768i)^2, has an imaginary part of 2^31, which is why q is
saturated to 32 bits after the shift.

Accumulation order
~~~~~~~~~~~~~~~~~~

Because the sums saturate, the order of updates to one slot and term matters,
and it is fixed as follows. A lane issues the entries of a SOURCE in list
order, except that the entries whose slot was named by a CLOSE between the
previous SOURCE in the stream (whatever its counts) and this one come last,
still in list order. With two
translators consecutive issued entries form a pair: positions 0 and 1, 2 and
3, and so on, with a single entry left at the end of an odd list. Within a
pair the entry at the odd position updates each term one cycle before the
entry at the even position, so where both name one slot, the odd position's
update is applied first. With one translator the updates follow the issue
order.

Slot state
~~~~~~~~~~

Slot state follows the stream order. A CLOSE of slot t covers every update
of slot t by the SOURCEs ahead of it in the stream and none by the SOURCEs
after it. Each slot and term has a valid bit. The core reset clears every
valid bit. A lane whose direction sent no entry to a slot since its last
CLOSE therefore contributes zero, and a CLOSE right after reset gives a
result of zeros.

Each lane keeps a sticky saturation flag per slot. It is set when an update
of the slot saturates (q or the sum), and it is reported in bit 24 of the
lane's result header together with every saturation of an operand or a
result in the slot's pass. The pass takes the flag into its result and clears
it when it begins its last row, because a later SOURCE's pairs may update the
slot from then on. Bit 24 still covers the whole pass, rows 6 and 7 included,
and none of the pass's own saturations carries over to the slot's next
result. A saturation in the multipole pass sets only the lane's status
register.

Lane schedule
-------------

One lane contains one conversion engine (a pipelined complex MAC), one or
two translators, a scatter crossbar into four accumulator banks and the
interaction-list sequencer. ``TRANSLATORS`` is 1 in this revision, because
one translator brings the lane's count after the clock tree and hold repair
nearest the planned 28,000 cells (28,682 against 33,524 with two, run
``lane-05``). The schedule below is written for two translators, and with one
the translator 1 slot of each pair is simply absent. The sequencer
runs three kinds of work.

==================== ============= ============================================
work                 unit          length
==================== ============= ============================================
multipole pass       conversion    512 MACs, one per cycle
translation of a     translators   64 cycles per pair of entries (per entry
list                               with one translator)
exponential-to-local conversion    512 MACs, one per cycle
pass
==================== ============= ============================================

Source n uses staging half n mod 2, counting only the SOURCEs whose count for
this lane is not zero. A SOURCE with a zero count for this lane causes no
work in it.

A lane keeps two SOURCE records (one per staging half), four pending CLOSEs
and two result buffers. A SOURCE with work for the lane waits in the input
buffer for a free record, and the parser stops while the CLOSE queue is full.
The work follows these rules.

1. Translation of source n starts once its multipole pass has produced term
   56. The pass then stays ahead of the translators (the translators read
   term k near start + k, the pass writes it near its own start + 8k).
2. The multipole pass of source n + 1 starts once the translators have made
   their last staging read of source n - 1 (which frees its half) and every
   exponential-to-local pass of a CLOSE ahead of source n is done.
3. The exponential-to-local pass of a CLOSE starts once the last pair of
   every SOURCE ahead of it has made its 64 staging reads and the lane's
   output buffer has room for the whole result. Passes run in CLOSE order. When both a pass and a
   multipole pass may start, the multipole pass goes first.
4. A pair of entries that names a slot whose pass, for a CLOSE ahead of its
   SOURCE, has not begun its last row waits. It starts at the first phase 0
   after the pass has issued row 7, term 0.

The accumulator bank of term k is k mod 4, at word 16t + k/4 for slot t. A
free-running phase counter p (cycle mod 4) keeps the three bank users apart:
translator 0 updates a term with k mod 4 = p, translator 1 one with k mod 4 =
p + 1, and the pass reads one with k mod 4 = p + 2. A pair starts when p = 0
and the pass reads row j, term k, at its start + 64j + k. An update is a read
of the bank, a saturating add and a write of the same word one cycle later.
When translator 0 reads the word that translator 1 writes in that cycle, it
takes translator 1's new sum from the forward path, because the bank returns
the old word.

From staging read to accumulator write an update takes at most 10 cycles.
This is the hazard window. Rule 3 waits for far longer than that, because a
pass only starts after the last pair ahead of it was issued, at least 64
cycles earlier.

Throughput
~~~~~~~~~~

In the sustained case (a full list in every direction and one CLOSE per
SOURCE) two translators are busy 1,024 cycles per source, and the conversion
engine runs one exponential-to-local pass (512 cycles) and one multipole pass
(512 cycles) in the same 1,024 cycles. The lane retires one source box every
1,024 cycles with two translators and every 2,048 with one, where the
conversion engine is idle half the time.

Entries for a slot closed just before their SOURCE issue last. The pass
starts two cycles after the window's first pair and issues its last row about
449 cycles later, so the first pair on the reopened slot cannot start before
cycle 452 of the window. Pairs on other slots fill the window until then: up
to 16 entries on the reopened slot (8 pairs, after 8 other pairs) cost
nothing, and beyond that a source takes about 452 - 64p cycles longer, where
p is the number of pairs ahead of the first reopened one. With two
translators that gives these intervals.

======================================= ====== ====== ====== ====== ======
entries on the reopened slot            16     18     20     24     32
cycles per source                       1,024  1,028  1,092  1,220  1,476
======================================= ====== ====== ====== ====== ======

With one translator up to 24 such entries cost nothing.

Two CLOSEs between two SOURCEs add one
pass (512 cycles) to that window.

Size
----

The lane was planned at 28,000 placed cells and the engine level, the engine
without its lanes, at 15,000. Fill and tap cells are not counted. The engine
level of run ``engine-10`` places 21,980 cells. ``scripts/engine_size.py``
breaks them down from the synthesized netlist, the routed DEF and the routed
netlist, and fails when a cell matches none of its name patterns or when the
categories do not add up to the placed count::

  python3 scripts/engine_size.py --synth build/pwt_engine/synth.v \
    --def build/pwt_engine/final.def --netlist build/pwt_engine/final.v

Synthesis gives the engine level 17,750 cells besides the six lanes.

=================  =========  =============  ======  ========
unit               registers  combinational  cells   area um2
=================  =========  =============  ======  ========
u_broadcast              695            715   1,410     256.5
u_config_spine           237            284     521      89.3
u_merge                   20             79      99      12.7
u_merge.u_column0      1,211          3,152   4,363     663.9
u_merge.u_column1      1,213          3,595   4,808     727.9
u_merge.u_column2      1,220          3,630   4,850     734.5
u_merge_output           149            425     574      77.3
u_output_credit           14             41      55       7.6
u_reset                    9             10      19       3.6
u_ring_core              100            239     339      52.4
u_ring_side              221            366     587      92.7
tie cells                  0              2       2       0.1
shared                     0            118     118       5.5
other                      0              5       5       0.4
total                  5,089         12,661  17,750   2,724.3
=================  =========  =============  ======  ========

Registers and clock gates belong to the unit in their instance name, and
the registers column counts the 12 clock gates with the flops. A
combinational cell belongs to the unit of the nearest registers that its
output reaches, nearest meaning the fewest cells in between. When those
registers lie in two or more units, the cell is counted as shared. A cell
whose output reaches no register, because it drives only lane pins or
output ports, takes the unit of the nearest registers in its fan-in by the
same rule. Of the 118 shared cells, 74 lie between the two halves of the ring
node and 42 between neighbouring parts of the merge tree. The five cells
under other are the buffers that tie off the engine's own chain outputs
(``scan_out[24]`` to ``[28]``) in synthesis. Scan stitching takes those
outputs over and leaves the buffers without a load.

The merge tree is four fifths of the synthesized logic. Each of its six lane
FIFOs holds four beats of 128 bits, so the FIFOs alone have 3,072 flops, and
the logic that writes, reads and adds them comes on top.

The layout adds 4,272 cells to what synthesis gave.

=================  ======  ========
category           cells   area um2
=================  ======  ========
synthesized, kept  17,708   3,103.5
hold buffers        1,487     116.2
repeaters           2,014     204.3
remapped gates         48       4.6
port buffers          356      26.0
clock tree            350      63.1
scan-out buffers        4       0.5
tie cells              13       0.6
total              21,980   3,518.6
=================  ======  ========

The repeaters are the timing and design repairs' buffers (``rebuffer*``,
``split*``, ``wire*``, ``max_cap*``, ``max_length*``, ``load_slew*``). The
repairs also replaced 42 synthesized gates by 48 remapped ones (``remap*``)
and resized 1,118 other synthesized cells, 13.0 um2 in all. Port buffers are
the ``input*`` and ``output*`` cells, the clock tree counts ``clkbuf*``,
``clkload*``, ``clktrunk*`` and ``clkroot*``, and the tie cells are the
lanes' ``lane_id`` ties and those of the reset synchronizers. The 5,073
DFFHQN flops all become scan flops (SDFH) of their synthesized drive or
larger, and only the four flops with asynchronous reset in the synchronizers
stay as they are. The scan flops take 369.8 um2 more than the DFFHQN they
replace by the kit's Liberty areas, 0.073 um2 (a quarter more) for each flop
of drive 1. The six lanes, 8,973 taps and 777,479 fill cells are counted
apart, and the level has no decaps.

We now plan the engine level at about 22,000 placed cells, about 17,700 of
synthesized logic and 4,300 added by the layout. The 15,000 of the first
plan fell short on two counts. It is below the synthesized logic alone, which
the merge FIFOs' full 128-bit width dominates, and it has no room for the
hold buffers, repeaters, clock tree and port buffers of the layout. The
ceiling of the sign-off limits stays at 30,000 cells, twice the first plan,
and ``engine-10`` uses 73% of it.

Hold buffers are the layout's largest addition besides the repeaters, and
they follow the clock. In ``engine-09`` the lanes' registers saw ``clk`` about
35 ps ahead of the merge FIFOs at the slow corner, so hold repair padded the
contribution paths from the lanes into the FIFOs. In ``engine-10`` the lanes'
clock pins hang on a trunk of their own and the engine's registers are
balanced to the lanes' registers (*Floorplan and clocking*, section *Engine
clocking*), and hold repair needed about half as many buffers. The table
gives both runs in the categories of the earlier cell census, which counts
the four scan-out buffers with the clock buffers and the ``load_slew*``
repeaters and remapped gates with the other logic.

============================== ============= =============
cells                          ``engine-09`` ``engine-10``
============================== ============= =============
hold buffers                   2,915         1,487
clock buffers                  399           354
repeaters (``rebuffer*``,      1,966         1,897
``max_cap*``, ``max_length*``)
output port buffers            194           194
input port buffers             162           162
other logic                    12,803        12,798
scan flops                     5,073         5,073
tie cells                      15            15
all, without fill and taps     23,527        21,980
============================== ============= =============

Registers
---------

The register ring reaches the engine's own registers and each lane's. The
maps and the ring packet format are in *Interfaces*. Tables are written and
read through a lane's TABLE registers, and only while the lane is stopped
(CONTROL.run = 0) and idle. Memories are not reset.

Resets
------

The core reset ``rst_n`` and the ring reset ``ring_rst_n`` are active low.
Each is asserted asynchronously and released through its own synchronizer
(two flops) in the engine. Other flops use synchronous resets. The engine
passes the core reset to each lane through registers, and the lane registers
it again at its pin. A clock gate is held open while its domain's reset is
asserted, so gated registers take their reset values. With ``test_mode`` high
the synchronizers are bypassed, so the tester controls both resets directly.

=========== =========================================== ======================
reset       minimum length                              what it clears
=========== =========================================== ======================
rst_n       5 ``ring_clk`` cycles and 32 ``clk`` cycles the control state of
                                                        the engine and the
                                                        lanes on ``clk``, and
                                                        the registers of both
                                                        register maps, all but
                                                        the fetched word
                                                        behind TABLE_HI; not
                                                        ``le_data``
ring_rst_n  5 ``ring_clk`` cycles and 32 ``clk`` cycles the ring half of the
                                                        ring node, and the
                                                        crossing on both sides
=========== =========================================== ======================

Both clocks must run while a reset is asserted. Five ring cycles let the
ring half see a core reset (two-flop synchronizer plus its own reply), and 32
core cycles cover the synchronizer, the reset pipeline to the lanes and the
pin register (about 6 cycles) with a wide margin.

A core reset alone
  clears the lanes' queues, slot valid bits, saturation flags, counters and
  registers (CONTROL.run becomes 0, every shift 0), the broadcast and merge
  pipelines, all credit counters and the crossing's core half. Memories keep
  their contents, so tables need not be loaded again, but CONTROL and SHIFT
  must be written again. Messages and results in flight are lost. While the
  core is in reset, ``mp_ready`` and ``le_tx_up`` are low (from the third
  ``clk`` edge after ``rst_n`` falls), and the ring half
  answers every request for this node with NOT_SERVED. A request that was
  being served when the core reset came gets exactly one reply, NOT_SERVED
  unless it left before the ring half saw the reset (*Interfaces*, section
  *Register ring*). An interrupted write may or may not have taken effect.
A ring reset alone
  clears the ring half, which drives no packet while in reset, so packets
  that arrive during it, or within four ring cycles after ``ring_rst_n``
  rises, may be lost. A request being served gets no reply, and
  an interrupted write may or may not have taken effect. The core half ends
  the handshake and is ready for the next request when the ring reset ends.
  The engine's data path is not affected.
Both together
  act as both of the above.

After a core reset the streams restart cleanly. The lanes discard beats until
a first beat (``mp_first``), so a message cut by the reset is dropped whole.
The output link restarts as described for ``le_tx_up`` and ``le_rx_up`` in
*Interfaces*.

Late changes
------------

Four functional changes follow the base revision on its routed databases.

1. Lane: narrow(x, s) rounds to nearest with ties away from zero before
   saturating: for s > 0 it is sat16(floor((x + 2^(s-1)) / 2^s)) for x >= 0
   and sat16(-floor((-x + 2^(s-1)) / 2^s)) for x < 0, and sat16(x) for
   s = 0. This affects the multipole pass's E[k] and the result L[j], not
   the operand narrowing a[k].
2. Engine: the merge tree stops taking beats when fewer than two output
   credits remain, instead of none. The receiver then always keeps one free
   entry.
3. Lane: a TABLE_LO read or TABLE_HI write with a table select of 6 or 7
   still gives ERROR and now also sets STATUS bit 4. The versions of both
   levels read 3. This change is made in the metal and via layers only.
4. Engine: the ring node drops a lone beat for this node whatever it is
   doing, as *Register ring* in *Interfaces* asks, where earlier revisions
   answered it with a one-beat NOT_SERVED reply while serving or with the
   core in reset. The engine reads version 4. This change is also made in
   the metal and via layers only. The 1.2 GHz grade's engine, built from
   the base RTL, takes this change alone in metal and via layers and reads
   version 5.

The narrowing stage is its own module with a registered output, the credit
check is one comparison beside the credit counter, the refusal flag takes
one more term at its set input, and the ring node's drop clears one valid
bit, so every change stays local. Each change
also sets the version of the levels that it changes (*Versions* in
*Interfaces*).

RTL freeze
----------

The RTL of the base revision is frozen at commit ``a0f0aae`` ("Start the RTL's
assertions at the first reset"), the last commit that changed ``rtl/``. Both
levels' layouts, sign-off runs and the project's own checks from
``engine-07`` and ``lane-08`` on are built from it. A later change to the RTL
needs a reason from a report, a review or a failing test, and comes as a late
change: a patch under ``eco/`` that the build applies to a copy, so that the
frozen RTL still rebuilds its databases.

The RTL changed once after the freeze, for release 1.1, to give each level
a version that a metal-only revision can change. Synthesis folds a constant
version into the register read logic, and a folded constant can only be
changed in the base layers. ``LANE_INFO[15:8]`` and ``ENGINE_INFO[7:0]`` now
come from a wrapper at each level, ``pwt_lane_revision`` in the lane's
register block and ``pwt_engine_revision`` in the core half of the ring node
(both instances ``u_revision``). It drives each bit from one of a pair of
tie cells, one high and one low, so a revision moves a bit by moving its net
to the other cell of the pair. Both cells of every pair carry
``dont_touch``, so synthesis keeps the spare cell as well as the loaded one
and the read logic takes the bit as a signal. The package's ``VERSION`` is
split into ``LANE_VERSION`` and ``ENGINE_VERSION``, both 1 in the base. The
base revision's function is unchanged, but its layouts must be built again
from this RTL, and the patches of the late changes apply to it.

One point was weighed and left as it is. With one translator a lane never
reaches the accumulator bank's same-address forward path or the sequencer's
second-entry path. Both serve ``TRANSLATORS`` = 2, the lane stays far within
its cell ceiling with them (30,598 cells against 56,000), and no report,
review or failing test asks for their removal. The mutant that survives in
the forward path is listed in the verification plan; a survivor is answered
by a test, not by a change to the design.
