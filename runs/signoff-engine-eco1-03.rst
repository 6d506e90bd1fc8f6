signoff-engine-eco1-03: the rounding revision with the new engine
=================================================================

``signoff run signoff/pwt_engine_eco1.toml --record`` on the base engine of
``engine-10`` around the lanes of revision eco1 (``signoff-lane-eco1-02``),
40 minutes on 8 threads, at commit ``fdd99b9``. The verdict was SIGNOFF
PASS, with 29 checks passed.

::

  PASS  slack        45 of 45 items passed, 297 s
  PASS  ir           2 of 2 items passed, 902 s
  PASS  mutants      2 of 2 items passed, 1634 s
  PASS  drc          3 of 3 items passed, 2110 s
  SIGNOFF PASS pwt_engine_eco1: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============================== ======================= =======================
figure                          signoff-engine-eco1-02  signoff-engine-eco1-03
=============================== ======================= =======================
engine layout                   engine-09               engine-10
setup slack, SS                 +27.2 ps                +105.6 ps
hold slack, FF                  +10.3 ps                +7.1 ps
static IR drop, VDD / VSS       1.86% / --              1.86% / 1.54%
power, TT, workload             537 mW                  536 mW
mutants caught, all / control   28 / 18 of 30 / 20      28 / 18 of 30 / 20
lines / branches covered        99.2% / 99.0%           99.2% / 99.0%
=============================== ======================= =======================

The project's own checks on this run's data and that of
``signoff-lane-eco1-02`` (``make checks-eco1``) all pass. Flat timing in
``func`` gave +12.0 ps of setup at SS, on the rounding's narrowing register
inside each lane, and +2.7 ps of hold at FF. The clock figures are those of
the base engine (engine registers 395.9 to 432.2 ps at SS), all 29 chains
shifted, no control output was unknown after reset, and the engine's drop
with the lanes' power along their straps was 0.83% and 0.93%.

Not checked by this run: antennas (the kit has none), DRC outside the 348
windows drawn, and a frozen check of the engine, whose layout is the base
engine's own DEF.
