Interfaces
==========

All ports of ``pwt_engine`` and ``pwt_lane`` are synchronous to ``clk``,
except the ring ports, which are synchronous to ``ring_clk``. Every transfer
is sampled on a rising edge. Message and result formats are in the plan.

Engine ports
------------

================== ===== ====== =====================================================
port               dir   width  meaning
================== ===== ====== =====================================================
clk                in    1      core clock, 909 ps
rst_n              in    1      core reset, active low, asynchronous assertion
ring_clk           in    1      ring clock, 10 ns, asynchronous to ``clk``
ring_rst_n         in    1      ring reset, active low, asynchronous assertion
mp_valid           in    1      a multipole beat is offered
mp_first           in    1      the beat is the first of a message
mp_data            in    128    beat
mp_ready           out   1      the engine takes the beat offered in this cycle
le_valid           out   1      a result beat is sent in this cycle
le_first           out   1      the beat is a result header
le_data            out   128    beat
le_credit          in    1      the receiver has freed one beat of its buffer
le_tx_up           out   1      the engine's side of the link is out of reset
le_rx_up           in    1      the receiver's side of the link is out of reset
ring_in_valid      in    1      a ring beat arrives
ring_in_data       in    32     ring beat
ring_out_valid     out   1      a ring beat leaves
ring_out_data      out   32     ring beat
scan_en            in    1      scan shift enable
test_mode          in    1      test mode: clock gates and reset synchronizers
                                under tester control
scan_in            in    29     scan chain inputs
scan_out           out   29     scan chain outputs
================== ===== ====== =====================================================

Scan chain c of lane i is on bit 4i + c (i in lane_id order). Bits 24 to 27
are the engine's own core chains, and bit 28 is its ring chain.

``clk`` enters the engine on M7 in the middle of the south edge (x = 297.040
um), where its wire is the same distance from every column of lanes. The other
ports sit on the edges given in the floorplan and clocking document, section
Pins.

Multipole input
~~~~~~~~~~~~~~~

A beat transfers in a cycle where ``mp_valid`` and ``mp_ready`` are both
high. ``mp_ready`` comes from a register and does not depend on ``mp_valid``
in the same cycle. The sender may offer a beat and withdraw it, and may
change it while ``mp_ready`` is low. ``mp_ready`` is low while the core is in
reset and until every lane has returned its first credits after it.

Beats with ``mp_first`` low that arrive while a lane expects a header are
discarded. A beat with ``mp_first`` high always starts a new message, and a
message that it cuts short is discarded whole. A SOURCE is acted on only once
all its beats have arrived.

Local output and its credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine sends a beat in each cycle with ``le_valid`` high and spends one
credit on it. ``le_credit`` returns one credit per cycle in which it is high.
The receiver has a buffer of 16 beats.

The link is up while ``le_tx_up`` and ``le_rx_up`` are both high.
``le_tx_up`` goes low while the engine's core is in reset and rises from a
register once it has ended. The engine's credit counter is zero while the
link is down and counts only credits that arrive while it is up (a credit
counts when ``le_rx_up`` was high in the cycle of the credit). The receiver
must keep these rules, which the engine relies on:

1. It raises ``le_rx_up`` when its own reset has ended and no later than its
   first credit. Once low, ``le_rx_up`` stays low for at least two cycles,
   because the engine registers the pin and a one-cycle drop could let an
   old beat through.
2. When it sees ``le_tx_up`` rise, or its own ``le_rx_up`` rise while
   ``le_tx_up`` is high, it empties its buffer and returns exactly 16
   credits.
3. It returns no credit while ``le_tx_up`` is low, and discards every beat
   that arrives while its ``le_rx_up`` is low.
4. It drops a partial result when a beat with ``le_first`` arrives.

So a reset of either side alone never overruns the receiver and never
leaves the link without credits. The results in flight when either side is
reset are lost, and a result that was cut short is dropped by the receiver.
Beats that the merge has taken from the lanes but not yet sent are lost as
well, because each merge stage drops its beat once the link is down there.
A whole result can therefore vanish without any of its beats on the link.
The engine keeps its place in the result stream across a receiver reset, so
after it the receiver sees the rest of the cut result (which it drops) and
then whole results.

Between beats ``le_valid`` and ``le_first`` are low and ``le_data`` holds
the last beat sent. From a core reset until the first beat after it,
``le_data`` is undefined. When every lane holds a whole contribution and the
engine holds credits for three beats (four credits in engines that read
versions 2 to 4, revisions eco2 to eco4, which keep one), the result's three
beats leave on consecutive cycles. The
engine sends a beat only with a credit in hand. In this revision the merge
tree takes a beat from the lanes while one or more credits remain, counting
the beats already on their way east.

Register ring
~~~~~~~~~~~~~

A ring packet is two beats on consecutive ``ring_clk`` cycles with
``ring_in_valid`` high, and packets are separated by at least one idle cycle.
A valid beat after an idle cycle (or after reset) is a header, the next is
the data beat.

============ ===================================================================
header bits  meaning
============ ===================================================================
31:28        hop count: a request with hop 0 is for this node, any other is
             passed on with the hop count less one
27           reply (1) or request (0); replies are passed on unchanged
26           write (1) or read (0)
25:24        status of a reply: 0 OK, 1 NOT_SERVED, 2 ERROR; zero in a request
23:20        target: 0 to 5 lane (lane_id), 6 every lane (write only, a read
             gives ERROR), 7 the engine's registers, others give ERROR
19:8         zero
7:0          register address
============ ===================================================================

The data beat holds the write data of a write request and the read data of a
read reply. It is zero in other replies and ignored in read requests.

The ring node passes packets that are not for it, in order and unchanged
except for the hop count, with a fixed latency of four ring cycles. It
serves one request at a time. A request for this node is judged as it
reaches the node's output, four ring cycles after it arrives. If the node is
then serving another one, or the core is in reset, the request is turned
into a NOT_SERVED reply in its own place in the stream. Otherwise the node
takes the request off the ring, performs it in the core, and later puts the
reply into a gap of at least four idle cycles in the passing stream, so that
the reply never splits a packet and keeps an idle cycle on each side. The
node is free again once the reply's data beat has left. The time to a reply
is not specified.

A reply copies the request's header with bit 27 set and the status filled
in. Its data beat is zero unless it answers a successful read. A lone valid
beat after an idle cycle (the tail of a packet cut by a ring reset) is taken
as a header: if it is a request for this node it is dropped without a reply,
and otherwise it is passed on as a one-beat packet. Engines that read
versions 1 to 3 (revisions base to eco3) break this rule for a lone beat for
this node that comes while the node is serving a request or sees the core in
reset: they answer it with a one-beat NOT_SERVED reply in its place.

If the ring half sees the core in reset at any time before the reply of a
served request leaves, the reply is NOT_SERVED, even where the access had
finished. The ring half sees the core's reset a few ring cycles late, so a
request that arrives in the last ring cycle of a core reset can be served
and answered OK, and a reply that leaves within about four ring cycles after
``rst_n`` falls can still be OK. Packets that arrive during a ring reset, or
within four ring cycles after ``ring_rst_n`` rises, may be lost, and requests
for this node among them may get NOT_SERVED. A write to target 6 is
performed on all six lanes, and its reply carries the worst status of the
six.

Lane ports
----------

Every lane input is registered right inside its pin and every output comes
from a register.

================== ===== ====== =====================================================
port               dir   width  meaning
================== ===== ====== =====================================================
clk                in    1      core clock
rst_n              in    1      core reset, active low, synchronous to ``clk``
bc_valid           in    1      a broadcast beat arrives
bc_first           in    1      the beat is the first of a message
bc_data            in    128    beat
bc_credit          out   1      one input buffer entry was freed
lc_valid           out   1      a contribution beat is sent
lc_data            out   128    beat
lc_credit          in    1      one entry of the engine's buffer for this lane was
                                freed
cfg_valid          in    1      a register access starts (one-cycle pulse)
cfg_write          in    1      the access is a write
cfg_addr           in    8      register address
cfg_wdata          in    32     write data
cfg_ready          out   1      the access is done (one-cycle pulse)
cfg_error          out   1      with ``cfg_ready``: the access failed
cfg_rdata          out   32     with ``cfg_ready``: read data
lane_id            in    3      direction strap, constant
scan_en            in    1      scan shift enable
test_mode          in    1      test mode
scan_in            in    4      scan chain inputs
scan_out           out   4      scan chain outputs
================== ===== ====== =====================================================

The lane's input buffer holds 8 beats. After its reset ends the lane returns
8 credits on ``bc_credit``, one per cycle, and then one for each beat that it
takes from the buffer. The engine never sends a beat without a credit.

A contribution is three beats with the format of a result, except that the
header has only the tag, the slot and bit 24 (saturation), and has no first
flag. ``lc_data`` is zero while ``lc_valid`` is low. The engine's buffer for each lane holds 4 beats. Its counter for the
lane starts at zero, and it returns the 4 initial credits only after it has
received that lane's first ``bc_credit`` after reset, which shows that the
lane's own reset has ended. A lane sends a beat only with a credit in hand.

The engine starts at most one register access per lane at a time and waits
for ``cfg_ready`` before the next.

Lane registers
--------------

Addresses are word addresses (``cfg_addr``). Reserved bits read as zero.

======= ============ ====== =============================================================
address name         access content
======= ============ ====== =============================================================
0x00    LANE_INFO    RO     [2:0] lane_id, [5:4] TRANSLATORS, [15:8] version
                            (see *Versions*)
0x01    CONTROL      RW     [0] run
0x02    SHIFT        RW     [4:0] m2e_shift, [12:8] e2l_shift, [20:16] operand_shift,
                            [28:24] xlat_shift
0x03    STATUS       RO/W1C [0] translator product saturated, [1] accumulator saturated,
                            [2] operand saturated, [3] result or exponential saturated,
                            [4] table access refused; [8] busy (RO), [9] input empty (RO).
                            Writing 1 to bits 4:0 clears them.
0x04    TABLE_ADDR   RW     [7:0] word, [10:8] table (0 conversion 0, 1 conversion 1,
                            2 to 5 factor tables 0 to 3)
0x05    TABLE_LO     RW     write: holds bits 31:0 of the next word written.
                            read: reads the word at TABLE_ADDR and returns bits 31:0
0x06    TABLE_HI     RW     write: writes {data, TABLE_LO} to the word at TABLE_ADDR.
                            read: returns bits 63:32 of the word that the last TABLE_LO
                            read fetched. A TABLE_HI read or write then adds one to the
                            word address (wrapping at 255, the table unchanged).
                            A core reset does not clear the fetched word, which is
                            undefined until the first TABLE_LO read after power-up
0x07    COUNT        RO     [15:0] SOURCEs completed, [31:16] CLOSEs completed (both wrap).
                            A SOURCE counts when its last pair finishes (a SOURCE with
                            no work for the lane when it is parsed), a CLOSE when the
                            last beat of its contribution leaves
======= ============ ====== =============================================================

All registers reset to zero, except the fetched word behind TABLE_HI. A
write to a read-only register is ignored and answered OK. An unused address
gives ERROR. A TABLE_LO read, a TABLE_HI
write or a SHIFT write while the lane runs or is busy gives ERROR and sets
STATUS bit 4. A TABLE_LO read or TABLE_HI write with a table select of 6 or
7 gives ERROR as well. Lanes that read version 3 (revisions eco3 and eco4)
also set STATUS bit 4 for it, and lanes that read versions 1 and 2 leave the
bit as it is. An access that gives
ERROR changes nothing else, not even the table address. TABLE_LO writes and
TABLE_HI reads are always allowed.

While CONTROL.run is 0 the lane starts no new pass or pair of entries, so a
SOURCE's translation can pause between pairs. Work that has started
finishes. Messages are still taken into the lane's queues until they are
full. Busy means that a pass or a pair is in progress (up to its last bank
and staging write) or a result is waiting to be sent. Input empty means that
the lane's input buffer is empty.

Engine registers
----------------

======= =============== ====== ===========================================================
address name            access content
======= =============== ====== ===========================================================
0x00    ENGINE_INFO     RO     [7:0] version (see *Versions*), [11:8] lanes (6),
                               [13:12] TRANSLATORS
0x01    ENGINE_STATUS   W1C    [0] tag mismatch seen, [1] saturation in the merge itself
                               seen
0x02    LINK            RO     [4:0] output credits, [8] le_tx_up, [9] le_rx_up
0x03    RESULT_COUNT    RO     [15:0] result headers sent (wraps)
======= =============== ====== ===========================================================

A write to a read-only engine register is ignored and answered OK. Other
addresses give ERROR. LINK[4:0] is the credit count after the beats that the
merge has already taken, so it trails ``le_credit`` by a few cycles and reads
16 on an idle link.

Versions
--------

Every functional revision reads its own version at each level that it
changes, and keeps the version of a level that it leaves alone.

======== ======================================== =============== ================
revision change                                   LANE_INFO[15:8] ENGINE_INFO[7:0]
======== ======================================== =============== ================
base                                              1               1
eco1     narrowing rounds to nearest (lane)       2               1
eco2     merge keeps one output credit (engine)   2               2
eco3     STATUS bit 4 for table selects 6 and 7   3               3
         (lane), versions of both levels
eco4     a lone ring beat for this node dropped   3               4
         (engine)
1g2      the 1.2 GHz grade: the base with eco4's  1               5
         change alone (engine)
======== ======================================== =============== ================

Each version bit is driven by one of a pair of tie cells, one high and one
low, next to the register read logic. A metal-only revision changes a bit by
moving its net to the other cell of the pair, so the versions can change
without new base layers.

Where requests meet
-------------------

One slot and term from both translators
  Where both entries of a pair name one slot, each term is updated by the
  odd position's entry first and the even position's entry one cycle later,
  and the second update adds to the first one's sum. The result equals the
  two updates applied in that order.

A CLOSE and a later SOURCE on one slot
  The CLOSE's result covers only SOURCEs ahead of it. Entries of the later
  SOURCE for that slot start a fresh sum (their terms are invalid after the
  pass) and are issued after that SOURCE's other entries.

Two CLOSEs of one slot without a SOURCE between them
  The second result is zero, with the saturation flag clear.

Table access during traffic
  Refused with ERROR while the lane runs or is busy. A table write never
  changes a pass or translation in progress.

Ring packets during a core reset
  Requests for this node get NOT_SERVED in their place, as the ring half sees
  the reset (see *Register ring*). Other packets pass as usual.

Requests for this node while one is served
  NOT_SERVED in their place. The served one is answered once.

SHIFT written during traffic
  Refused with ERROR, like a table access, while the lane runs or is busy,
  so every pass and pair uses one set of shifts from start to end.

Credits around each reset
  See *Local output and its credits* and the lane credit rules above. In
  every case the counters start at zero and the receiving side returns its
  full count once its reset has ended.
