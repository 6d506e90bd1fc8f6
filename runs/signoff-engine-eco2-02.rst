signoff-engine-eco2-02: the credit revision signs off
=====================================================

``signoff run signoff/pwt_engine_eco2.toml --record`` on the engine of
``eco2-01`` with the lanes of ``eco1-01``, 66 minutes on 8 threads, at
commit ``cb33afd``. The verdict was SIGNOFF PASS, with 30 checks passed.

::

  PASS  power        ...  536.6 mW on the run test=workload,cases=cases,credit_reserve=1 +ring_ns=10
  PASS  ir           drop/VDD 1.8606 % (at most 2), 13 mV at u_lane_zneg (498.14, 61.683)
  PASS  mutants      2 of 2 items passed, 2437 s
  PASS  drc          3 of 3 items passed, 3948 s
  SIGNOFF PASS pwt_engine_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

The layout is that of ``signoff-engine-eco2-01``. Two things changed. The
power workload is named in the revision's own configuration, and the
revisions' ``directed`` run has its rounding phases in every lane.

=============================== ================== =======================
figure                          signoff-engine-06  signoff-engine-eco2-02
=============================== ================== =======================
layout                          engine-09          eco2-01
setup slack, SS                 +27.2 ps           +27.1 ps
hold slack, FF                  +10.3 ps           +10.3 ps
clock latency (mean)            505 ps             505 ps
port register skew              10.9 ps            11.0 ps
static IR drop, VDD / VSS       1.86% / 1.54%      1.86% / 1.54%
power                           536 mW             537 mW
cells, all levels               179,347            181,373
cells moved by the change       --                 1 (goal at most 228)
mutants caught, all / control   28 / 18 of 30 / 20 28 / 18 of 30 / 20
lines / branches covered        99.2% / 99.0%      99.2% / 99.0%
=============================== ================== =======================

The draw was the same as in ``signoff-engine-eco2-01``. The sticky-bit
mutant that survived there is now caught, and the four that remain are kinds
that ``doc/verification.rst`` explains.

The project's own checks on this layout (``make checks-eco2``, on the data
of ``signoff-engine-eco2-01``, whose layout and parasitics are the same)
pass but the engine's clock latency. That is 549.6 ps against the project's
545 ps, with the base engine's tree (``signoff/pending``). Flat timing in
the functional mode gave +12.0 ps of setup at the slow corner, on the
rounding's narrowing register inside each lane, and +2.7 ps of hold at the
fast corner. All 29 scan chains shifted, no control output was unknown after
reset, and the engine's drop with the lanes' power along their straps was
0.81% and 0.93%.

Not checked by this run: antennas (the kit has none), and DRC outside the
348 windows drawn.
