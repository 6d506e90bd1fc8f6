signoff-1g2-01: sign-off of the 1.2 GHz grade
==============================================

Whole runs of ``signoff run signoff/pwt_lane_1g2.toml`` and
``signoff/pwt_engine_1g2.toml`` on the grade's layouts, each with its own
``--out`` (``build/signoff/NAME``), at 6 or 7 threads.

============== ================ ========== ========= ======= ======= ========
run            layout           verdict    setup SS  hold FF drop    power
                                                             VDD/VSS
============== ================ ========== ========= ======= ======= ========
lane, first    lane-1g2-01      FAIL       +27.3 ps  +7.6 ps 1.09% / 94.7 mW
                                                             0.97%
lane, second   lane-1g2-02      OPEN       +35.6 ps  +6.7 ps 0.70% / 94.5 mW
                                                             0.72%
engine, first  engine-1g2-02    FAIL       +33.8 ps  +2.1 ps 1.82% / 569.1 mW
                                                             1.28%
engine, second engine-1g2-03    OPEN       +31.9 ps  +4.7 ps 1.82% / 569.1 mW
                                                             1.28%
engine, third  engine-1g2-04    OPEN       +31.5 ps  +14.4   1.82% / 569.2 mW
                                                     ps      1.28%
============== ================ ========== ========= ======= ======= ========

The lane's first run failed the drop (1.09% on VDD against its 1.0%) and,
with the testbench's run below, bench, gate-level simulation, coverage and
mutants; ``lane-1g2-02`` has the denser grid. Its second run, with
``--record``, passed every check but the four that the pending list names
(24 passed), and wrote the grade's rows of ``runs/signoff.csv``. Clock
figures of the lane's second run at SS: registers' mean arrival 198.9 ps, skew
24.5 ps, port registers within 9.5 ps of their mean (the limit is 5% of
833 ps, 41.65 ps). SLVT is 2.5% of the lane's cells.

The engine's first run passed timing, clocks, drop (1.82% / 1.28% against
2.0%), DRC, LVS and power, with the lane's open items carried as ``levels``.
It failed on two counts. The pending row for mutants had been written for
both levels, and at the engine the clean mutant run passed, so the row
stood over nothing and was narrowed to the lane. And its hold at FF was
+2.1 ps, on the broadcast into ``u_lane_xneg`` (``bc_data[37]``), which meets
the sign-off but not the +5 ps that a metal-only change needs. The layout
tool had read +11.9 ps on the same layout, a gap of 9.8 ps against 6.2 ps in
release 1.1, so the grade's engine keeps a hold margin of 16 ps in the flow
(``engine-1g2-03``).

The engine's second run, with the pending row narrowed, was OPEN on the
testbench's items alone, but hold at FF was +4.7 ps, now between two
broadcast columns, 11.3 ps below the flow; ``engine-1g2-03`` and ``-04``
record the cause and the 24 ps margin. The third run, with ``--record``, is
OPEN on the same items alone (25 passed): setup +31.5 ps in the merge tree,
hold +14.4 ps at FF, port registers within 12.3 ps of their mean at SS, and
the grade's engine rows of ``runs/signoff.csv``. ``make checks-1g2`` then
passed on the data of the lane's second and the engine's third run (flat
timing func SS +28.4 / +23.6 ps and FF +214.9 / +6.6 ps, latest ``clk``
register 490.3 ps against 499.8 ps, own drop 0.92% / 0.91%, 29 chains
shifted, no unknown control output after reset), and ``make handoff-1g2``
wrote both levels' views.

The testbench's reset count at 833 ps
-------------------------------------

One run of the locked testbench fails at 833 ps, at every level and on RTL,
synthesized and final netlists alike::

  fail run/test=ring,ring_ns=1,seed=8: BENCH FAIL 38659.1 ns: 3 cycles into a core reset:
       mp_ready 1, le_tx_up 1, le_valid 0, after: resets (core 1, ring 1) during a table read at 33275.7 ns

The bench counts the ``clk`` edges at which it sees ``rst_n`` low and expects
``mp_ready`` low at the third. Its reset step asserts ``rst_n`` at a random
point of the cycle, in steps of 1 ps, and at 833 ps this run lands it in the
same step as a rising ``clk`` edge. A monitor added around the bench in a
separate build (not kept) printed, at each edge (time in ps)::

  38657448 rst_n=0 released=1 core_rst_n=1 mp_ready=1
  38658281 rst_n=0 released=0 core_rst_n=1 mp_ready=1
  38659114 rst_n=0 released=0 core_rst_n=0 mp_ready=1
  38659947 rst_n=0 released=0 core_rst_n=0 mp_ready=0

The synchronizer's output falls in the step of the first edge, as an
asynchronous assertion should, ``core_rst_n`` takes it at the next edge and
``mp_ready`` one edge later, so it is low from the third edge after ``rst_n``
falls, as the specification's core reset says. The bench counts the edge of
the fall itself as the first and samples ``mp_ready`` at the second edge
after it, before that edge's update. At 909 ps every run of the bench passes
(release 1.1); whether any of them lands a reset on an edge there was not
looked into. The bench is locked
for this job, so the item is on the pending list, not mended, and the
runs that need every bench run to pass (coverage on both levels, mutants in
the lane) cannot measure the grade. The RTL is that of release 1.1, whose
coverage and mutants passed. With these rows open the grade cannot give
SIGNOFF PASS, and under ``--release`` nothing may be open.
