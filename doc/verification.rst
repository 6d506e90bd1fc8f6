Verification
============

The engine is verified at its ports by one self-checking testbench,
``tb/pwt_engine_tb.sv``, against a bit-exact transaction model written from
``doc/plan.rst`` and ``doc/interface.rst``. The model computes every result
beat and every register reply, and a generator turns directed and random
scenarios into case files under ``tests/cases/``. The testbench replays those
files through the engine with random stalls on every interface and checks each
output beat, each ring reply and the port protocols as it goes. It never looks
inside the design.

Reference model
---------------

``model/pwt_model.py`` (Python 3 with NumPy) holds six lanes and the merge at
transaction level. It keeps the tables as 64-bit words, so the table layouts
are modelled through the same register path that the ring uses, and a word
that is used before it was loaded raises an error. For each lane it models
the multipole pass with ``narrow()``, the translation with ``sat32`` of the
shifted product, the saturating accumulate with the valid-bit replace rule,
the exponential-to-local pass with operand narrowing and valid-bit zeroing,
the per-slot saturation flags and the STATUS bits. The merge adds the six
contributions with ``sat16`` and takes the header from lane +x. Message
framing follows the first flags, and the lane and engine registers follow the
access and refusal rules.

The accumulation order is modelled exactly, because saturation makes it
visible. A lane takes its list in order, with the entries of slots closed
since the previous SOURCE moved to the end. With two translators the entries
in that order form pairs, and the odd position of a pair updates first. For example,
four entries on one slot with updates of +q, +q, -q and +q (q about 2^30)
give the sequence +q, +q, +q, -q with two translators, which saturates and
ends at 2^31 - 1 - q. With one translator the sum never saturates.

=================== ========================================================
option              effect
=================== ========================================================
``translators``     1 or 2, the pairing above
``rounding``        late change 1 (round to nearest, ties away from zero)
``close_rule``      which SOURCE ends the window of closed slots (see below)
=================== ========================================================

The self-tests use hand-worked values and run with
``python3 -m unittest discover -s model``. One of them is marked as an
expected failure: it checks the one-translator sum against a two-translator
model and shows that the comparison catches a wrong order.

Cases
-----

``model/gen_cases.py`` writes every case from fixed seeds, so a new run gives
identical files. Each file starts with a comment line that names the script.
A case with one phase keeps its files in ``tests/cases/NAME/``. A case that
a reset or a table reload splits has one folder per phase (``p0``, ``p1``,
...), and ``phases.memh`` gives the number of phases.

================== ===========================================================
file               content
================== ===========================================================
``ring.memh``      ring requests, one a line, ``{header, data}`` in 64 bits
``replies.memh``   the expected reply to each request: status, data mask and
                   data, 32 bits each
``stream.memh``    multipole beats, ``{3'b0, first, data[127:0]}``
``expect.memh``    expected ``le_`` beats in the same format
``expect_t1.memh`` the same for one translator, where the order makes a
                   difference
``sizes.memh``     counts and the phase's event (table below)
================== ===========================================================

The generator runs three model variants side by side: two translators, one
translator, and the other reading of the closed-slot window. A random message
whose result depends on that reading is drawn again, and a register bit that
differs between variants is masked in ``replies.memh``. The TRANSLATORS
fields of LANE_INFO and ENGINE_INFO are masked there too and are checked by
the testbench against ``pwt_lane_pkg``.

Tables are loaded over the ring, which costs about 20 core cycles a request.
The cases load only what they use: both conversion tables in full and the 32
factor words of each offset in use, with three to six offsets a case. Tables
common to all lanes go to every lane at once (target 6). In ``random_1`` one
offset is loaded lane by lane with different values, and most phases set the
shifts lane by lane, so that a lane which took another lane's list would show
in the sum. The other two random cases load that offset once for all lanes,
which saves about 400 requests each. Read requests carry random data in
their data beat, which the lanes must ignore.

===== ======================================================================
field ``sizes.memh``
===== ======================================================================
0     ring requests in the phase (configuration, then event, then final)
1     multipole beats
2     expected output beats
3     final requests, sent once every result is in and every credit is back
4     event requests, sent at the event
5     1 when ``expect_t1.memh`` exists
6     event: 0 none, 1 receiver reset, 2 ring reset, 3 core reset, 4 both
      resets, 5 event requests, 6 receiver release
7, 8  the event waits for this many output beats and input beats
9     1 to stall the receiver until the event
10,11 limit on the interval between result headers, for two and one
      translators (0 for none)
12,13 first and last result of the interval window
===== ======================================================================

A core reset ends its phase, and the next phase is offered from inside the
reset on, so the first beat, the first credit and the first ring request fall
in the first cycle after the reset ends. When the event waits for every beat
of the phase, it comes after the final requests, on an idle link.

Testbench
---------

The testbench drives ``clk`` with the period given by ``+period_ns`` and
``ring_clk`` with ``+ring_ns`` (1 ns by default, so runs stay short). Every
reset is asserted at a random point of a cycle and held for exactly its
minimum length, 32 ``clk`` cycles and 5 ``ring_clk`` cycles, whichever is
longer, including the first one from the start state.

The multipole sender offers beats with random gaps, withdraws an offer that
was not taken and drives random data while ``mp_valid`` is low. The receiver
model keeps the rules of the local output link: it raises ``le_rx_up`` after
its own reset, empties its 16-beat buffer and returns 16 credits when the link
comes up, returns no credit while ``le_tx_up`` is low and drops beats while
its ``le_rx_up`` is low. It frees beats at a rate that changes at random (5%
to 100% of cycles), and fails the run on any overrun. The ``credit`` run frees
in bursts instead (see *Output link at its last credits*). A phase can stall
the receiver until its event, and after a release event the receiver frees
every beat in the cycle it arrives until the phase ends. The ring master sends
one request to this node at a time, with random packets for other nodes in
between, and repeats a request that was answered NOT_SERVED or lost in a
reset.

The checks run every cycle once the first reset has acted:

* every ``le_`` beat against the expected beats in order, including
  ``le_first``, and a beat beyond the expected ones
* between beats, ``le_first`` low and ``le_data`` holding the last beat sent
  (from the eighth cycle after a core reset)
* after a release, once the receiver has returned all 16 credits, the three
  beats of each result on consecutive cycles
* ``le_valid`` only with ``le_tx_up`` high, and ``mp_ready``, ``le_tx_up``
  and ``le_valid`` low from the third ``clk`` edge of a core reset on
* no unknown value on ``mp_ready``, ``le_valid``, ``le_tx_up`` or
  ``ring_out_valid`` after reset (seen in the four-state simulator)
* ring packets of two beats with an idle cycle between them, passing packets
  unchanged except for the hop count and all at one fixed latency, a
  NOT_SERVED request in its own place, and exactly one reply to each served
  request with the expected status and data
* nothing on ``ring_out`` from the third ``ring_clk`` edge of a ring reset on
* the interval between result headers over a steady-state window

Each phase ends with register reads that the model predicts: STATUS and COUNT
of every lane, ENGINE_STATUS, RESULT_COUNT and LINK (16 credits on an idle
link), and the W1C clears.

The ``workload``, ``regs`` and ``ring`` runs also read LANE_INFO of all six
lanes and ENGINE_INFO and compare the versions with ``+lane_version`` and
``+engine_version`` (finding R17). Every configuration runs ``workload``, and
each revision passes its own versions (*Versions* in *Interfaces*), so every
revision's bench reads its own version in every lane and in the engine. ``make
bench-version-bad`` runs ``workload`` on the base RTL expecting version 2 at
both levels, and passes only if the run fails on the engine and on each of
the six lanes.

========================== ==================================================
plusarg                    meaning
========================== ==================================================
``+test=NAME``             the run (table below), or ``case`` with
                           ``+case=NAME`` for any case folder
``+seed=N``                random stalls, and the case of a random run
``+period_ns=T``           ``clk`` period
``+ring_ns=T``             ``ring_clk`` period
``+watchdog_us=N``         simulated time limit (2000 by default)
``+credit_reserve=1``      late change 2: the receiver must keep one entry free
``+lane_version=N``        version that LANE_INFO must read (1 by default)
``+engine_version=N``      version that ENGINE_INFO must read (1 by default)
``+reset_grace=N``         edges of a core reset before the outputs must be low
``+max_failures=N``        failures after which a run stops (25 by default)
``+verbose``               reset edges and repeated ring requests
========================== ==================================================

Runs
----

The bench has eleven runs. The first ten took 27 s to 33 s together in the
sign-off bench check (Verilator, depending on the load of the machine) and 33 s
one after another in the four-state simulator, builds included. With the
``credit`` run added, the sign-off bench check took 30 s at the engine level
and 28 s at the lane level.

=============================== =============================================== ==================
run                             checks                                          covers
=============================== =============================================== ==================
``+test=workload``              32 entries in every direction, one CLOSE per    R2 (16 entries),
                                SOURCE, the closed slot reused with 16 entries  throughput, power,
                                in the next SOURCE; interval over results 6 to  R17 (versions)
                                17 at most 1,024 cycles (2,048 with one
                                translator); prints ``box_interval_cycles``,
                                ``translators`` and the window in ns; the
                                versions of every lane and the engine
``+test=random +seed=1`` to     random SOURCEs (counts 0 to 63), CLOSEs, type 0 R4, framing,
``3``                           and 3 messages, stray beats and cut SOURCEs;    product shift 0
                                random gaps and back-pressure on ``le_credit``;
                                then a second phase with shifts drawn per lane,
                                product and operand shifts of 0 or 1, small
                                factors and coefficients, so that the lowest
                                product bits reach the result
``+test=directed``              last update of a slot in the last pair before   R1, R2 (18 entries),
                                its CLOSE; zero counts in some directions; two  R3, R12, C6, eight
                                CLOSEs of one slot; eight CLOSEs and a SOURCE   CLOSEs, lane flags
                                that reuses all slots; pair order with
                                saturating sums; 18 entries on the reopened
                                slot at most 1,088 cycles a result;
                                (-32768 - 32768i) squared, STATUS bits and
                                saturation flags; each lane alone saturating
                                a slot (one result later in a second round),
                                with both result buffers of every lane full
                                behind a stalled receiver; after the release,
                                results in three consecutive beats
``+test=reset_core +seed=4``    core reset in mid-traffic; with 16 beats held   R3, R5, R7,
                                by the receiver; in the middle of a 15-beat     resynchronization,
                                SOURCE whose rest is offered after the reset;   idle-link reset,
                                on an idle link; core and ring reset together;  both resets
                                a CLOSE right after a reset gives zeros
``+test=reset_link +seed=5``    receiver reset alone in mid-traffic (the        receiver reset,
                                output stream goes on), ring reset alone in     ring reset
                                mid-traffic (data path unaffected)
``+test=regs +seed=6``          every register rule at reset and when stopped;  register rules
                                table reads of every table, read again to show
                                that reads change no word; TABLE_HI read after
                                the address moved and after traffic; refusals
                                while the lane runs and while it is busy with
                                results that a stalled receiver holds back
``+test=credit +seed=9``        48 results with entries from every lane while   output credit
                                the receiver frees its full buffer in bursts;   limit, late
                                cycles at 0 to 3 credits and results by lane    change 2
                                (see below)
``+test=ring +ring_ns=10``      requests for this node and others during a core R6, ring handshake
``+seed=7``                     reset; a request while one is served; core,
                                ring and both resets in each ``ring_clk``
                                cycle of a table write and a table read
``+test=ring +ring_ns=1``       the same sweeps in each ``clk`` cycle of the    R6, ring-to-core
``+seed=8``                     transfer                                        transfer
``+test=ring_lone +ring_ns=1``  lone beats for this node at an idle node, 1 to  lone beats, late
``+seed=14`` (eco4, 1.2 GHz)    16 cycles after a served request and during a   change 4
                                core reset; requests after ring resets at
                                offsets 0 to 7; lone beats for other nodes;
                                random accesses among beats, 30% of them lone
=============================== =============================================== ==================

The runs are built with the file list ``rtl/pwt_lane_pkg.sv``,
``rtl/common/*.sv``, ``rtl/macros/*.v``, ``rtl/lane/*.sv``,
``rtl/engine/*.sv`` and ``tb/pwt_engine_tb.sv``, with models of the three
kit cells that the RTL instantiates, the clock gate and the two tie cells of
the version bits (``tests/engine/*_ASAP7_75t_L.sv``), and run from the
repository root. The sign-off's bench check writes its own models of these
cells from the kit's Liberty files and needs none of ours::

    python3 model/gen_cases.py
    verilator --binary --timing --top-module pwt_engine_tb FILES
    obj_dir/Vpwt_engine_tb +test=workload +period_ns=0.909

This revision builds the lane with one translator. The testbench takes
``TRANSLATORS`` from ``pwt_lane_pkg``, checks LANE_INFO and ENGINE_INFO
against it, and uses ``expect_t1.memh`` and the one-translator interval
limits where it is 1. Both settings are run, the other one on a copy of the
package in the build folder. The locked goal is an interval times translators
of at most 2,048, so the one-translator lane meets it with no margin.

=========== ========= ======================= ========================
translators runs      ``box_interval_cycles`` interval x translators
=========== ========= ======================= ========================
1           10 pass   2,048                   2,048
2           10 pass   1,024                   2,048
=========== ========= ======================= ========================

Output link at its last credits
-------------------------------

The merge takes a beat while one credit remains, and late change 2 stops it
one credit earlier. The other runs free the receiver's buffer at random, so
they seldom bring the link to its last credits while results are waiting.
The ``credit`` run does this on purpose. Its case loads the tables and then
sends 48 short SOURCEs, each with one to three entries for every lane and each
followed by a CLOSE of a slot on which every lane has an entry. Every SOURCE and
every CLOSE costs a 512-cycle conversion pass, so a result comes about every
1,000 cycles.

In this run the receiver frees nothing until its buffer holds every beat that
the engine may send (16, or 15 with ``+credit_reserve=1``). It then waits 20
to 300 cycles and frees two to five beats at once, and their credits go back
on consecutive cycles. We tried a plain timer first, but with holds of a few
hundred cycles it returns credits faster than the results come and the link
never gets near its limit. Once every beat is in, the receiver empties its
buffer in the same bursts. It also frees a burst after 3,000 cycles without a
beat, so an engine that stops early fails the level check below instead of
hanging until the timeout. The RTL of eco2 run without ``+credit_reserve=1``
is such a case, and it fails in 100 us of simulated time because the link
never held 0 credits.

From the first result beat to the last, the testbench counts the cycles at
each number of credits in hand, taken at the ports as 16 less the beats held
and the credits not yet returned. For a few cycles at a time this can be
higher than the engine's own counter, by the credits and beats in flight. The
testbench also reads the stream, notes for each CLOSE the lanes that put
entries on its slot since the slot was last closed, and counts for each lane
the results that matched and carry its entries. The run fails if a lane count
is zero or if the link never held 0, 1 or 2 credits. With
``+credit_reserve=1`` the levels are 1, 2 and 3, because the merge must then
stop at one credit. The levels are printed as ``FIGURE credit_level_N_cycles``
for N from 0 to 3, and the lane counts on one line.

The run takes 80 us of simulated time, 34 us of which go to the table loads,
and about 1.5 s in Verilator. The cycles in the table are from Verilator with
one translator. Two translators give the same counts and verdicts, because
the conversion passes set the pace.

=========================== ========= ======== ========= ========= ======== =======
RTL and plusargs            0 credits 1 credit 2 credits 3 credits results  verdict
                                                                   by lane
=========================== ========= ======== ========= ========= ======== =======
base                        6,886     14,326   10,841    5,846     48 each  pass
base, ``+credit_reserve=1`` 3,530     2,017    9,150     10,314    48 each  fail
eco2, ``+credit_reserve=1`` 0         5,976    9,027     10,713    48 each  pass
=========================== ========= ======== ========= ========= ======== =======

On the base RTL with one credit kept free, the engine sends a 16th beat
whenever the receiver's buffer has filled up again. The run fails 21 times on
the overrun check, first at 39.9 us::

    BENCH FAIL 39941.0 ns: receiver overrun: 16 beats in a 16-beat buffer, 1 kept free

On the RTL of revision eco2 it passes, and the assertion of the eco2 patch
does not fire. The four-state simulator draws its random numbers in another
order and gives other counts (4,880, 11,022, 9,758 and 8,702 cycles on the
base RTL), with the same three verdicts. There the failing run reports 24
failures, all of them overruns. On the base RTL in Verilator, the other ten
runs give the same logs as before the run was added.

Unit tests and the smoke test
-----------------------------

Beside the testbench, ``tests/units/run.sh`` runs eight unit benches of the
RTL blocks (multiplier, narrowing, translator, accumulate, bank, FIFO,
synchronizers and the clock gate) and ``tests/engine/run_smoke.sh`` runs the
engine with stand-in lanes at seeds 1 to 3, both in Verilator. Both are part
of ``make ci`` (``make rtl-tests``) since release 1.1.

Before that, both failed and were listed as misses. Neither failure was a
fault of the design, because each test had not followed a change that the
specification had made:

=================== ============================ ================================
test                failure                      cause
=================== ============================ ================================
engine smoke test   30 to 32 headers a seed with It set header bit 24 on a
                    bit 24 clear, and            saturation of the merge, which
                    ``ENGINE_INFO`` read         goes to ``ENGINE_STATUS`` bit 1
                    ``00001601`` for             since the header was sent ahead
                    ``00002601``                 of the sums, and it expected
                                                 two translators
clock-gate bench    no model for                 The clock gate became the LVT
                    ``ICGx1_ASAP7_75t_L``        cell, and the kit has Verilog
                                                 models of its RVT cells only
=================== ============================ ================================

The smoke test now expects bit 24 from the lanes' own flags only (the merge's
saturation is still checked in ``ENGINE_STATUS``) and ``ENGINE_INFO`` from
the package's ``TRANSLATORS`` and ``ENGINE_VERSION``. Run on the RTL from
before the header change, with version 1 put in for the package's version,
the corrected test fails 31 times on headers with bit 24 set. The unit
script renames the kit's RVT model of the clock gate, which has the same
function in both Liberty files, to the LVT name in a copy in its build
folder. Its bench then passes with the same counts as before the change
(32,000 checks, 3,517 pulses passed and 483 blocked).

Mutants and coverage
--------------------

Sign-off draws 30 mutants over all modules and 20 in control logic at each
level, and the bench must catch 26 and 14 of them. The first draw at the
engine level left six survivors, four of which showed real gaps in the bench,
and the lane level left one more. Each of these now has a test.

============================================== =====================================================
mutant                                         test that catches it
============================================== =====================================================
engine output data clock gate held open, so    ``le_data`` held between beats, checked every cycle
``le_data`` changes between beats
a lane's translation flag taken into its other lane-only saturation in ``directed``, in both
result buffer                                  result buffers of every lane
initial lc credits returned before the lane's  three consecutive beats a result after the release in
first ``bc_credit`` (finding C6)               ``directed``
lowest product bit stuck at 0                  second phase of the random runs, product shift 0
table write enabled by a TABLE_HI read         every table word read again in ``regs``
============================================== =====================================================

The draw follows the RTL, so it moved a little when the lane went to one
translator. The figures before are from the two-translator design, those
after from the one-translator design of this revision.

================ ======== ============== ==============
draw             bar      before (two    after (one
                          translators)   translator)
================ ======== ============== ==============
engine, all      26 of 30 24             28
engine, control  14 of 20 18             18
lane, all        26 of 30 27             27, one proved equivalent
lane, control    14 of 20 18             18
================ ======== ============== ==============

On the earlier two-translator draw the same bench catches 28 of 30 at both
levels. These survivors remain, and we found no port-level test for them:

* A clock inverted at a clock-gate or memory clock pin (engine). A
  zero-delay simulation cannot show it.
* A SOURCE record clock gate that stays shut during reset (engine, two of
  them). The record beats have no reset and are always written before they
  are read.
* The merge's beat position counting 0, 3, 2 instead of 0, 1, 2 (engine). The
  position is only compared with 0, so this is equivalent, but the proof did
  not finish.
* The pass taking a slot's flag again one cycle after its last row begins
  (lane). The flag was cleared in the cycle before, and no update of the slot
  can land in that cycle, because the reopened slot's pairs wait for the last
  row.
* Factor table 0 enabled in every cycle (lane). It adds reads that no output
  uses.
* A bit of the forwarded sum in an accumulator bank (lane). With one
  translator a bank is updated at most every fourth cycle, so nothing is ever
  forwarded. With two translators the same fault fails every run.
* The reset value of the result row counter (lane). No run shows any
  difference at a lane port, although a copy of the RTL with the counter
  reset to 1 fails ``directed`` at once, so we could not tell what the
  mutant changes.
* The translator's busy term reduced to its first operand stage (lane). Only
  STATUS.busy and the refusal of table and SHIFT accesses see it, for a few
  cycles at the end of a pair. A ring access takes about 20 cycles and
  cannot be placed there from the ports with a result the model can predict.

Line and branch coverage are 99.1% and 98.9% at the engine level and 99.0%
and 99.0% at the lane level. With one translator the pair picker's
second-entry path in ``pwt_lane_sequencer`` cannot be reached, and that is
all the lane level misses.

Late changes
------------

Each late-change revision runs the same eleven runs on its patched RTL (see
the late changes document), and eco4 adds ``ring_lone`` as a twelfth, as
does the 1.2 GHz grade's engine (*The 1.2 GHz grade* below). The model
writes the revision's cases with rounding (the grade's without), and the
patched testbench reads them from the folder that ``+cases`` names. Every revision passes its versions, and revisions eco2 to
eco4 also run every test with ``+credit_reserve=1``, so the receiver fails a
run if it ever holds more than 15 beats. The patch of eco2 adds an RTL
assertion that the merge takes no beat with one credit left.

The first two changes were seen to fail on the base RTL. With the rounding
cases, the base lane failed every test that narrows (workload, the three
random seeds, directed, reset_core, reset_link and regs). With one credit kept free, the base engine
failed only the ``regs`` run of the first ten (16 beats in the receiver).
The ``credit`` run was added because of that, and the base engine fails it
in the same way (see *Output link at its last credits* above).

The patch of eco3 makes the model set STATUS bit 4 for a table select of 6
or 7, and its ``regs`` case makes a TABLE_LO read and a TABLE_HI write with
both selects in every lane, reads STATUS after each, clears bit 4 and reads
it again, and reads TABLE_ADDR. Lanes left at select 7 must keep bit 4 clear
while another lane is accessed. The late changes document gives the runs in
full, in section *Late change 3*. The bench of eco3 was seen to fail on the
RTL of eco2 (``make eco3-bench-on-eco2``). There ``workload`` fails on the
versions of the engine and all six lanes, and ``regs`` on the versions and
on 42 STATUS reads, 7 in each lane. The same bench passes on the RTL of
eco3.

``make eco3-mutants`` runs eco3's bench on nine mutants of the change, each a
patch in ``tests/eco3_mutants``, and passes only if the bench passes on the
unchanged RTL and fails on every mutant. All nine fail ``regs``, which runs
first: the seven mutants of the term at a STATUS read, the two version
mutants at the first ENGINE_INFO or LANE_INFO read. Without the last group of
requests in ``regs``, which reads STATUS in lanes that were not accessed, the
term not gated by the access and the flag set by every ERROR survive every
run.

The patch of eco4 adds the run ``ring_lone`` to the bench (the runs table
above), with lone beats for this node and for other nodes. Its monitor takes
a one-beat packet only where a lone beat for another node has its place, and
fails on any beat in the place of a lone beat for this node. The run was seen
to fail on the RTL of eco3 with the beats of the defect (``make
eco4-bench-on-eco3``), and ``make eco4-mutants`` catches all seven mutants in
``tests/eco4_mutants``. Four of them, the drop left out, made a cycle late,
made only while the core is up or made for any node, pass every other run.
The late changes document gives the runs in full, in section *Late change
4*.

These targets and ``make bench-version-bad`` run in the four-state simulator
through ``tests/bench_runs.py``, about a second a run. Continuous integration
runs every revision's bench in the sign-off's bench check, then
``eco3-bench-on-eco2``, ``eco3-mutants``, ``eco4-bench-on-eco3`` and
``eco4-mutants`` (``make ci-eco``).

The sign-off of the eco1 lane (``signoff-lane-eco1-01``) left one mutant in
the new logic: ``at_top`` held at 0, so a value that shifts to exactly
+32767 and rounds up wraps to -32768 without saturating. The first engine
run of eco2 left another: one bit of the sticky term lost in one lane, so a
negative value just past a tie reads as the tie and is not rounded up. The
cases reached neither, nor the branch where -32769 rounds up to -32768.

The revisions' ``directed`` run now ends with two phases of their own,
written only with rounding, so the base cases are unchanged. In both, each
SOURCE gives lane i a single entry on slot i, and every slot is then closed,
so each lane's narrowing shows alone at the output. The tables make row j of
the exponential-to-local sum ``4 E[0] + (j - 4) E[1]`` in the first phase,
at an ``e2l`` shift of 2:

=========== ===================================== ===============================
sources     narrowed sums                         expected result
=========== ===================================== ===============================
0x980       imaginary 131,064 to 131,071          rows 6 and 7 give 0x7fff and
                                                  the saturation flag
0x988       the same in the real part             as above
0x990       -131,076 to -131,069, both parts      -131,073 gives -32,768 without
                                                  saturation, -131,074 saturates
0x998       multipole sum 65,535 (``m2e`` shift   every row 0x7fff
            of 1)
=========== ===================================== ===============================

The second phase narrows at a shift of 31. Five SOURCEs with
``E[0] = 32768 - 2^p`` and ``E[1] = 2^p`` (p of 0, 4, 8, 12 and 14) against
rows that hold -32768 and ``-32768 + 2^r`` give ``-2^30 + 2^(r + p)`` in both
parts. Each must round up to 0, and reads -1 when the sticky bit ``r + p``
is lost. Together they set every bit from 0 to 29, which are all the bits
below the rounding bit that a 5-bit shift can reach.

Mutants put by hand into a scratch copy of the revision's RTL all failed
``directed``. These were ``at_top`` held at 0 in both parts, in each part
alone and in the real part of lane 4, and sticky bit 6 (real, lane 5), bit 0
(imaginary, lane 3) and bit 29 (imaginary, lane 1) stuck at 0. The eco1 and
eco2 benches pass with the new phases.

Readings of the specification
-----------------------------

Where the specification leaves a choice, the testbench accepts every reading
that it allows and the model documents the one it takes.

* The window of closed slots ends at the previous complete SOURCE. Whether a
  SOURCE with a zero count for the lane ends it is open, so no case depends
  on it.
* COUNT[15:0] is masked where SOURCEs with a zero count for the lane were
  seen, and ENGINE_STATUS bit 1 where only a lane, not the merge, saturated.
* A reply is taken to echo the write bit, target and address of its request.
  Its hop count is not checked, nor the data of a NOT_SERVED or ERROR read.
* A request that arrives within four ``ring_clk`` cycles after a ring reset
  ends may be lost whole. A request served when a core reset comes gets one
  reply, NOT_SERVED or its normal status.
* Up to revision eco2, STATUS bit 4 after a table select of 6 or 7, and
  whether such an access moves the word address, are not checked. The cases
  of eco3 check both.
* The outputs must be low from the third ``clk`` edge of a core reset, which
  allows one register between the reset synchronizer and the output flops.
* ``le_data`` holds the last beat sent, but no beat has been sent after a
  core reset. From the eighth cycle after the reset the testbench holds
  ``le_data`` to the value it shows then, until the first beat.
* The specification gives no rate for result beats. Each lane holds 4 credits
  after reset and the merge takes a beat whenever every lane has one waiting
  and a credit remains, so the testbench expects the three beats of a result
  on consecutive cycles once the receiver has returned all 16 credits. A lane
  that lost an initial credit (finding C6) shows as a gap inside a result.

The 1.2 GHz grade
-----------------

The grade's lane runs the base testbench and cases. Its engine carries late
change 4 (version 5), so it runs the testbench of eco4, which is the base one
with the lone-beat run and a plusarg for a revision's own cases, on the base
cases written again by the model for version 5, and the lone-beat run at
``+ring_ns=1 +seed=14`` is its twelfth run. Both levels run with the clock of
their design description (``+period_ns=0.833``), through the sign-off's RTL,
gate-level, coverage and mutant runs and the project's own checks (``make
checks-1g2``). At both levels one run fails: run ``ring`` with ``+ring_ns=1
+seed=8`` fails at 38,659.1 ns. Its reset step asserts ``rst_n`` in the same
1 ps step as a ``clk`` edge, the testbench counts that edge as the first of a
core reset, and at the third it still sees ``mp_ready`` high, because the
output register drops it at that very edge. With the reset asserted inside
a cycle the same logic meets the rule above, so the miss lies in how the
testbench counts an edge that coincides with the reset. It stands on the
pending list with coverage and mutants, which need every run to pass (run
records ``signoff-1g2-01`` and ``signoff-1g2-02``). In ``signoff-1g2-01`` the
engine's mutant check had run, its clean run passing run ``ring`` seed 8 on
the RTL as the sign-off's synthesis reads it; with the engine's bench of
eco4 that clean run fails at the same step, so the mutants row now covers
both levels. Why the order of the two events in that step changed with the
bench was not looked into. The mutants of late change 4 were run on eco4's
RTL (*Late changes*), whose ring node is the grade's. The testbench's reset
count is not mended, since a change to it changes every configuration's
bench, so it waits for the grade's next work.
