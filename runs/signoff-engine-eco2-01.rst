signoff-engine-eco2-01: the credit revision, power and drop not run
===================================================================

``signoff run signoff/pwt_engine_eco2.toml --record`` on the engine of
``eco2-01`` with the lanes of ``eco1-01``, 57 minutes on 8 threads, at commit
``dc5af31``. The verdict was SIGNOFF FAIL: 28 checks passed, and power and
IR drop could not run.

::

  ERROR power        0 of 1 items passed, 129 s
          error run: power.workload is plusargs, or one of the bench's runs: test=workload,cases=cases,credit_reserve=1, ...
  PASS  frozen       4 of 4 items passed, 286 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF FAIL pwt_engine_eco2 (not signed off): 28 passed; failed: power, ir; not applicable: antenna, rebuilt, faults, record

The revision's bench runs carry the revision's cases folder and the credit
reserve as plusargs, so their names are no longer ``test=workload``. The
power workload, set once in the file that the engine's configurations share,
named the base run and matched none of them. The workload is now set in each
configuration, naming the revision's own run. A run of power and drop alone
on the same layout (``--only power,ir``, commit ``3cc2d0a``) then passed:

::

  PASS  power        4 of 4 items passed, 380 s
  PASS  ir           2 of 2 items passed, 1323 s
  figures: power_mw=536.61

=============================== ================== =======================
figure                          signoff-engine-06  signoff-engine-eco2-01
=============================== ================== =======================
layout                          engine-09          eco2-01
setup slack, SS                 +27.2 ps           +27.1 ps
hold slack, FF                  +10.3 ps           +10.3 ps
clock latency (mean)            505 ps             505 ps
port register skew              10.9 ps            11.0 ps
static IR drop, VDD / VSS       1.86% / 1.54%      1.86% / 1.54% (alone)
power                           536 mW             537 mW (alone)
cells, all levels               179,347            181,373
mutants caught, all / control   28 / 18 of 30 / 20 27 / 18 of 30 / 20
=============================== ================== =======================

The frozen check found no change of ports, pins, outline or clock tree. The
change added 2 cells and moved 1, against the goal of at most 228, and 9 nets
were routed again. The cells of all levels include the rounding in the six
lanes of eco1.

Of the five mutants that survived, four are kinds that
``doc/verification.rst`` already explains (a clock inverted at a memory's
clock pin, two SOURCE record clock gates kept shut in reset, the merge's beat
position). The fifth, a sticky bit of the rounding lost in one lane, led to
the second rounding phase of the revisions' ``directed`` run.

Not checked by this run: antennas (the kit has none), DRC outside the 348
windows drawn. The next whole run of this revision is
``signoff-engine-eco2-02``.
