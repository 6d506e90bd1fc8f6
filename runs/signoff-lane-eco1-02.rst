signoff-lane-eco1-02: the eco1 lane on the closure commit
=========================================================

``signoff run signoff/pwt_lane_eco1.toml --record`` on the lane of revision
eco1, built again in this session from the frozen lane (``make eco1``), 22
minutes on 8 threads, at commit ``fdd99b9``. The verdict was SIGNOFF PASS,
with 29 checks passed.

::

  PASS  slack        36 of 36 items passed, 119 s
  PASS  frozen       5 of 5 items passed, 127 s
  PASS  ir           2 of 2 items passed, 820 s
  PASS  mutants      2 of 2 items passed, 1163 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS pwt_lane_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

This is the first whole sign-off of the eco1 lane with the rounding phases of
the bench's ``directed`` run, and it also has the ``credit`` run.
``signoff-lane-eco1-01`` predated both, and only its bench, coverage and
mutants had run again with the rounding phases.

=============================== ======================= =======================
figure                          signoff-lane-eco1-01    signoff-lane-eco1-02
=============================== ======================= =======================
setup slack, SS                 +21.2 ps                +21.2 ps
hold slack, FF                  +2.7 ps                 +2.7 ps
static IR drop, VDD / VSS       -- / 0.94%              0.85% / 0.94%
power, TT, workload             89.1 mW                 89.1 mW
cells added / removed / moved   -- / 5 / 51             300 / 5 / 51
frozen ports, pins, pin order,  0 changes               0 changes
outline, clock tree
mutants caught, all / control   26 / 18 of 30 / 20      27 / 18 of 30 / 20
lines / branches covered        98.8% / 98.7%           99.0% / 99.0%
=============================== ======================= =======================

The survivors are the base lane's three kinds. Not checked by this run:
antennas (the kit has none), and DRC outside the 50 windows drawn.
