signoff-engine-eco2-03: the credit revision with the new engine
===============================================================

``signoff run signoff/pwt_engine_eco2.toml --record`` on the engine of
revision eco2, built again in this session on ``engine-10`` (``make eco2``),
with the lanes of revision eco1, 38 minutes on 8 threads, at commit
``fdd99b9``. The verdict was SIGNOFF PASS, with 30 checks passed. It is the
last of the five runs on that commit.

::

  PASS  frozen       4 of 4 items passed, 152 s
  PASS  slack        45 of 45 items passed, 186 s
  PASS  ir           2 of 2 items passed, 846 s
  PASS  mutants      2 of 2 items passed, 1532 s
  PASS  drc          3 of 3 items passed, 2033 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS pwt_engine_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

The netlist update on ``engine-10`` came out as on ``engine-09``: no input
of a register, block or output port gets another signal, one signal is
mended by two new cells, and every other cell keeps its place. The bench of
this run has the ``credit`` run, with one credit kept free, and it passed
with the link at 1, 2 and 3 credits for 5,976, 9,027 and 10,713 cycles and
never at 0 (``bench_credit_level_*_cycles`` in ``runs/signoff.csv``).

=============================== ======================= =======================
figure                          signoff-engine-eco2-02  signoff-engine-eco2-03
=============================== ======================= =======================
engine layout                   eco2-01 on engine-09    eco2 on engine-10
setup slack, SS                 +27.1 ps                +105.6 ps
hold slack, FF                  +10.3 ps                +7.1 ps
static IR drop, VDD / VSS       1.86% / 1.54%           1.86% / 1.54%
power, TT, workload             537 mW                  536 mW
cells added / moved             2 / 1 (goal at most     2 / 0 (goal at most
                                228)                    219)
frozen ports, pins, outline,    0 changes               0 changes
clock tree
mutants caught, all / control   28 / 18 of 30 / 20      28 / 18 of 30 / 20
lines / branches covered        99.2% / 99.0%           99.2% / 99.0%
=============================== ======================= =======================

The project's own checks on this run's data and that of
``signoff-lane-eco1-02`` (``make checks-eco2``) all pass, with the same
figures as those of eco1: flat setup +12.0 ps at SS on the rounding's
narrowing register, flat hold +2.7 ps at FF, the engine's registers 395.9 to
432.2 ps at SS, all 29 chains shifted, no control output unknown after
reset, and 0.83% and 0.93% of drop with the lanes' power along their straps.

Not checked by this run: antennas (the kit has none), and DRC outside the
348 windows drawn.
