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
factor words of each offset in use, with three or four offsets a case. Tables
common to all lanes go to every lane at once (target 6), and one offset of the random cases
is loaded lane by lane with different values, as are the shift settings, so
that a lane which took another lane's list would show in the sum.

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
      resets, 5 event requests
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
its ``le_rx_up`` is low. It frees beats at a rate that changes at random
(5% to 100% of cycles), and fails the run on any overrun. The ring master
sends one request to this node at a time, with random packets for other nodes
in between, and repeats a request that was answered NOT_SERVED or lost in a
reset.

The checks run every cycle once the first reset has acted:

* every ``le_`` beat against the expected beats in order, including
  ``le_first``, and a beat beyond the expected ones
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
``+reset_grace=N``         edges of a core reset before the outputs must be low
``+verbose``               reset edges and repeated ring requests
========================== ==================================================

Runs
----

The bench has ten runs. Together they take about 28 s in Verilator on the full
design and about 25 s in the four-state simulator.

=============================== =============================================== ==================
run                             checks                                          covers
=============================== =============================================== ==================
``+test=workload``              32 entries in every direction, one CLOSE per    R2 (16 entries),
                                SOURCE, the closed slot reused with 16 entries  throughput, power
                                in the next SOURCE; interval over results 6 to
                                17 at most 1,024 cycles (2,048 with one
                                translator); prints ``box_interval_cycles``,
                                ``translators`` and the window in ns
``+test=random +seed=1`` to     random SOURCEs (counts 0 to 63), CLOSEs, type 0 R4, framing
``3``                           and 3 messages, stray beats and cut SOURCEs;
                                random gaps and back-pressure on ``le_credit``
``+test=directed``              last update of a slot in the last pair before   R1, R2 (18 entries),
                                its CLOSE; zero counts in some directions; two  R3, R12, eight
                                CLOSEs of one slot; eight CLOSEs and a SOURCE   CLOSEs
                                that reuses all slots; pair order with
                                saturating sums; 18 entries on the reopened
                                slot at most 1,088 cycles a result;
                                (-32768 - 32768i) squared, STATUS bits and
                                saturation flags
``+test=reset_core +seed=4``    core reset in mid-traffic; with 16 beats held   R3, R5, R7,
                                by the receiver; in the middle of a 15-beat     resynchronization,
                                SOURCE whose rest is offered after the reset;   idle-link reset,
                                on an idle link; core and ring reset together;  both resets
                                a CLOSE right after a reset gives zeros
``+test=reset_link +seed=5``    receiver reset alone in mid-traffic (the        receiver reset,
                                output stream goes on), ring reset alone in     ring reset
                                mid-traffic (data path unaffected)
``+test=regs +seed=6``          every register rule at reset and when stopped;  register rules
                                table reads of every table; refusals while the
                                lane runs and while it is busy with results
                                that a stalled receiver holds back
``+test=ring +ring_ns=10``      requests for this node and others during a core R6, ring handshake
``+seed=7``                     reset; a request while one is served; core,
                                ring and both resets in each ``ring_clk``
                                cycle of a table write and a table read
``+test=ring +ring_ns=1``       the same sweeps in each ``clk`` cycle of the    R6, ring-to-core
``+seed=8``                     transfer                                        transfer
=============================== =============================================== ==================

The runs are built with the file list ``rtl/pwt_lane_pkg.sv``,
``rtl/common/*.sv``, ``rtl/macros/*.v``, ``rtl/lane/*.sv``,
``rtl/engine/*.sv`` and ``tb/*.sv``, and run from the repository root::

    python3 model/gen_cases.py
    verilator --binary --timing --top-module pwt_engine_tb FILES
    obj_dir/Vpwt_engine_tb +test=workload +period_ns=0.909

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
* STATUS bit 4 after a table select of 6 or 7, and whether such an access
  moves the word address, are not checked.
* The outputs must be low from the third ``clk`` edge of a core reset, which
  allows one register between the reset synchronizer and the output flops.
