Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and worked concrete cases through it. A second reading of the plan and the
requirements added cases C1 to C6. Each row gives the failing case, its
severity, what was changed and what covers it. Test names are the testbench's
runs (``+test=NAME``); run names are records in ``runs/``.

First review
------------

===== ========= ========================================== ============================================ ===============================
id    severity  failing case                               fix                                          covered by
===== ========= ========================================== ============================================ ===============================
R1    serious   SOURCE 7, CLOSE 3, SOURCE 8 with the last  Slot state follows the stream order. A       ``directed`` (last update of a
                update of slot 3 in SOURCE 7: the entry    CLOSE covers only the SOURCEs ahead of it,   slot in the last pair before
                was held behind the pass and the lane      and only later SOURCEs' entries wait for     its CLOSE)
                deadlocked                                 its pass.
R2    serious   A slot reused right after its CLOSE        The pass runs first in the window, entries   ``workload``, ``directed`` (16
                waited for the multipole pass and cost a   of reopened slots issue last and wait only   and 18 entries on a reopened
                box up to 1,024 cycles                     for the pass's last row.                     slot)
R3    serious   A pass read sums that its lane never       Valid bit per slot and term. An invalid      ``directed`` (zero count in one
                wrote (old target, or never written after  term reads zero, the pass clears the bits,   direction, CLOSE right after
                reset)                                     and the core reset clears them all.          reset)
R4    moderate  Registered valid and pop on both sides     ``lc_`` is credit-based with a 4-beat FIFO   every run with le_credit
                repeated and dropped contribution beats    per lane in the engine.                      back-pressure
R5    serious   Clock gates stayed shut during reset, so   Each clock gate opens while its domain's     ``make check-reset``,
                gated registers kept old values            reset is asserted.                           ``reset_core``
R6    serious   The ring handshake ignored the other       Each domain's reset is synchronized into     ``ring``, ``reset_link``
                domain's reset: double writes, stale       the other half and ends the handshake on
                acknowledges, a stalled ring               both sides. NOT_SERVED while the core is in
                                                           reset or busy.
R7    serious   Credit counters reloaded full credits at   Every counter resets to zero and the         ``reset_core``
                reset and overran the receiver             receiver returns its full count after its
                                                           own reset.
R8    serious   The lane's macros could not be fed within  The M6 reservation is a repeating third of   lane IR drop at sign-off, the
                1.0% drop with one reserved M6 band        the tracks in every grid period, so M6       floorplan check of the reserved
                                                           straps cross the macros.                     tracks
R9    serious   The macro band did not fit the edge and    Staging memory below the band, a 16 um bank  lane trial placement and global
                the bank channel was over capacity         channel, shared table buses, hold buffers    route (``runs/``)
                                                           below the band.
R10   moderate  No room for hold buffers and the clock     Synthesized logic planned at about 22,500    first synthesis and trial
                tree in 28,000 placed cells                cells a lane; ``TRANSLATORS`` chosen on the  placement (``runs/``)
                                                           placed count.
R11   moderate  Three adds and 420 um of wire in one       The running sum is registered at each        engine placed timing
                merge cycle                                column.                                      (``runs/``)
R12   moderate  A full-scale product overflowed a 32-bit   Product shift and sat32, saturating          ``directed`` (full scale), the
                sum                                        accumulate with a sticky flag.               model's self-tests
===== ========= ========================================== ============================================ ===============================

Second reading
--------------

===== ========= ========================================== ============================================ ===============================
id    severity  failing case                               fix                                          covered by
===== ========= ========================================== ============================================ ===============================
C1    serious   After a reset of the engine alone the      ``le_tx_up`` and ``le_rx_up`` levels. The    ``reset_core`` (engine alone,
                output link had no credits and hung; a     link is up only while both are high, the     idle link), ``reset_link``
                receiver reset alone gave the engine 16    engine counts credits only then, and the
                extra credits                              receiver returns 16 fresh credits on each
                                                           rise.
C2    serious   A core reset in mid-message left the       ``mp_first`` and ``le_first`` mark first     ``reset_core`` (reset in a
                input and output streams misframed         beats. Lanes discard beats until a first     15-beat SOURCE)
                                                           beat, the receiver drops a partial result.
C3    serious   Two CLOSEs ahead of a SOURCE that reuses   Every pass for a CLOSE ahead of SOURCE n     ``directed`` (eight CLOSEs, then
                the second slot deadlocked the lane        runs before the multipole pass of SOURCE     a SOURCE reusing all eight
                                                           n + 1 (schedule rule 2).                     slots)
C4    moderate  The narrowing to 16 bits had no overflow   Every narrowing shifts, then saturates and   ``directed`` (full scale), the
                rule, so large sums changed sign           sets a flag. Only the final stage's          model's self-tests
                                                           rounding changes in the first late change.
C5    moderate  A register access cut off by a core reset  Exactly one NOT_SERVED reply for the         ``ring`` (core reset during a
                got no reply                               pending request. An interrupted write may    ring handshake)
                                                           or may not have taken effect.
C6    serious   Lanes lost lc credits that arrived before  The engine returns a lane's initial lc       ``directed`` (a released
                their pipelined reset ended                credits only after that lane's first         receiver gets each result in
                                                           bc_credit after reset.                       three consecutive beats)
===== ========= ========================================== ============================================ ===============================

Review of the release 1.1 plan
------------------------------

The plan for spare cells, revision IDs and a metal-only third revision was
read the same way before the work on release 1.1.

===== ========= ========================================== ============================================ ===============================
id    severity  failing case                               fix                                          covered by
===== ========= ========================================== ============================================ ===============================
R13   serious   The netlist update of a revision stops on  ``flow/eco_scan.py`` copies every spare and  ``scripts/check_spares.py`` in
                the spare flops, or, made to skip them,    its tie nets from the routed netlist into    ``make checks-eco1``,
                drops every spare                          the new one and leaves the spare flops in    ``checks-eco2`` and
                                                           their chains; spares are ``dont_touch``      ``checks-eco3``; it fails on a
                                                           in the database, so the update keeps them.   layout with a spare removed
                                                                                                        (``make check-spares-bad``)
R14   serious   The floorplan's sweep of idle ties and     The sweep skips ``dont_touch`` cells, and    the floorplan check counts 16
                buffers deletes the unloaded cell of every the floorplan marks every revision-ID tie    ID ties at each level and fails
                revision-ID pair                           ``dont_touch`` before it; every island has   on a layout with one missing
                                                           a tie-high and a tie-low.                    (``make check-spares-bad``)
R15   moderate  A spare flop without clock or chain fails  The spare flop is clocked by ``clk``, its    the scan shift through all 29
                the scan and timing checks and may be      D tied low, stitched into its strip's chain, chains and flat timing in both
                resized or removed                         and ``dont_touch`` once the tree is built.   modes (``make checks``), the
                                                           Islands stay out of channels and keep-outs.  floorplan check
R16   serious   A metal-only change beside the lane's      Only the changed nets are routed, every      the eco3 run record (DEF
                clock root moves neighbouring wires and    other net held as special wiring and         comparison, FF hold before and
                the +2.7 ps of hold                        compared after. The 1.1 base keeps 9 ps      after); the base sign-offs
                                                           (lane) and 12 ps (engine) of hold margin in
                                                           the flow for at least 5 ps at sign-off.
R17   moderate  The base, eco1 and eco2 read one version   Each patch sets the versions of the level    the ``+lane_version`` and
                at both levels                             that it changes: lane 1, 2, 3 in the base,   ``+engine_version`` checks of
                                                           eco1, eco3; engine 1, 2, 3 in the base,      every revision's bench, in all
                                                           eco2, eco3.                                  six lanes and the engine
                                                                                                        (``make bench-version-bad``
                                                                                                        fails on a wrong one)
===== ========= ========================================== ============================================ ===============================

Review of the plan for the 1.2 GHz grade
----------------------------------------

The plan for a 1.2 GHz grade of the same RTL in the same outlines was read
the same way before its layouts were made.

===== ========= ========================================== ============================================ ===============================
id    severity  failing case                               fix                                          covered by
===== ========= ========================================== ============================================ ===============================
R18   serious   Logic power rises about 9% at 833 ps, so   Denser lower straps in the lane (M5 at       trials of run ``grid-1g2-01``;
                the lane's drop reaches its 1.0% and the   4.32 um instead of 5.4 um, the M6            the sign-off's drop on both
                engine's its 2.0%, and the engine's M8     reservation kept) and denser M7 over the     levels of the grade
                and M9 cannot grow                         lanes (2.16 um instead of 2.7 um, with more  (``signoff-1g2-01``) and the
                                                           V6 and V7 arrays); narrow M8 straps do not   own drop check in ``make
                                                           fit beside the 2.0 um ones.                  checks-1g2``
R19   serious   No buffer fits on the clock pin's M7 run,  The run stays unbuffered; the checks take    ``make check-bad-1g2`` (the
                the lane alone has about 14 ps of latency  the period as an input and keep the shares   clock check passes a case at
                to spare, and the clock check has 909 ps   of the period as limits (41.7 and 83.3 ps    909 ps and fails it at 833 ps);
                built in                                   skew, 250 and 500 ps latency); no useful     ``make checks-1g2`` on the
                                                           skew is spent.                               grade's sign-off data
R20   serious   The bank loops of ``u_bank2`` and          The four loops were timed on the 1.1 GHz     ``make pwt_lane.bank-loops``;
                ``u_bank3`` carry 53 um of wire and must   lane with cells and wires apart: the wires   the table of ``lane-1g2-01``
                find about 45 ps                           take 7 to 13 ps, and the loops missed by     with the loops before and after
                                                           23 to 31 ps on cell delay. Synthesis at      (slack +24.5 to +47.1 ps on
                                                           833 ps closes them without a floorplan       the grade's lane)
                                                           change.
R21   moderate  The floorplan derives the outline from the The grade's floorplans take the outline and  the floorplan check on the
                netlist, so a faster synthesis moves it    the lanes' places as inputs; synthesis at    grade (``make checks-1g2``); the
                                                           833 ps fits at 46.3% and is kept.            1.1 GHz floorplans, final DEF
                                                                                                        and GDS rebuilt unchanged
                                                                                                        (``lane-1g2-01``)
===== ========= ========================================== ============================================ ===============================
