signoff-engine-eco1-01: the rounding revision at the engine, frozen check refused
=================================================================================

``signoff run signoff/pwt_engine_eco1.toml --record`` on the base engine of
``engine-09`` around the lanes of ``eco1-01``, 61 minutes on 8 threads, at
commit ``3cc2d0a``. The verdict was SIGNOFF FAIL: 29 checks passed, and the
frozen check could not run.

::

  ERROR frozen       0 of 1 items passed, 45 s
          error run: frozen.start is the final layout itself
  PASS  slack        ...  0.027202 ns, u_merge.u_column1.g_lane[1].u_fifo.read_pointer[0] to u_merge.u_column1.out_sum[106]
  PASS  ir           drop/VDD 1.8606 % (at most 2), 13 mV at u_lane_zneg
  SIGNOFF FAIL pwt_engine_eco1 (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, faults, record

The revision changes only the lanes, so its engine layout is the base
engine's own DEF, and the configuration froze it against that same file.
Sign-off refuses such a comparison. A copy of the DEF under the revision's
own name was refused in the same way, since the check compares content. The
frozen check now stands only in the lane's revision
(``signoff-lane-eco1-01``), and the engine's configuration has none. The next
whole run of this revision is ``signoff-engine-eco1-02``.

=============================== ================== =======================
figure                          signoff-engine-06  signoff-engine-eco1-01
=============================== ================== =======================
setup slack, SS                 +27.2 ps           +27.2 ps
hold slack, FF                  +10.3 ps           +10.3 ps
static IR drop, VDD             1.86%              1.86%
power                           536 mW             537 mW
cells, all levels               179,347            181,411
mutants caught, all / control   28 / 18 of 30 / 20 28 / 18 of 30 / 20
lines / branches covered        99.2% / 99.0%      99.2% / 99.0%
=============================== ================== =======================

The engine's own paths are the base engine's, and the lanes' boundary
timing did not move with the change, so the slack is the same. The four mutants
that survived are kinds that ``doc/verification.rst`` explains. This run's
bench already had the rounding phases in every lane.

The project's own checks on this run's netlists and parasitics
(``make checks-eco1``) pass but the engine's clock latency, which is the
base engine's (549.5 ps against the project's 545 ps, ``signoff/pending``).
Flat timing in the functional mode gave +12.0 ps of setup at the slow
corner, on the rounding's narrowing register inside each lane, and +2.7 ps
of hold at the fast corner. All 29 scan chains shifted, and no control
output was unknown after reset.

Not checked by this run: antennas (the kit has none), DRC outside the 348
windows drawn, and the frozen check.
