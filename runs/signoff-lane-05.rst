signoff-lane-05: the lane on the closure commit
===============================================

``signoff run signoff/pwt_lane.toml --record`` on the lane rebuilt from the
RTL in this session (the layout of ``lane-08``, the same to the last digit of
its slacks), 22 minutes on 8 threads, at commit ``fdd99b9``. The verdict was
SIGNOFF PASS, with 28 checks passed. The run is one of the five on that commit
(README, *Status*).

::

  PASS  slack        36 of 36 items passed, 108 s
  PASS  power        3 of 3 items passed, 714 s
  PASS  drc          3 of 3 items passed, 926 s
  PASS  ir           2 of 2 items passed, 955 s
  PASS  mutants      2 of 2 items passed, 1221 s
  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF PASS pwt_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Since ``signoff-lane-04`` the bench has the ``credit`` run (eleven runs in
all), and the locked limits carry the outline at RTL freeze as a goal
(``die_area_um2`` at most 23,100 um2). The layout did not change.

=============================== ================== ==================
figure                          signoff-lane-04    signoff-lane-05
=============================== ================== ==================
setup slack, SS                 +38.0 ps           +38.0 ps
hold slack, FF                  +2.7 ps            +2.7 ps
port register skew, SS          9.0 ps             9.0 ps
static IR drop, VDD / VSS       -- / 0.94%         0.85% / 0.94%
power, TT, workload             89.1 mW            89.1 mW
die area (goal at most 23,100)  23,021 um2         23,021 um2
mutants caught, all / control   27 / 18 of 30 / 20 27 / 18 of 30 / 20
lines / branches covered        99.0% / 99.0%      99.0% / 99.0%
=============================== ================== ==================

The three surviving mutants are the kinds that the verification plan
explains (*Mutants and coverage*). Not checked by this run: antennas (the kit
has none), and DRC outside the 50 of the lane's 247 windows drawn.
