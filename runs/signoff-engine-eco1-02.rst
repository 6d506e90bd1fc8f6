signoff-engine-eco1-02: the rounding revision signs off at the engine
=====================================================================

``signoff run signoff/pwt_engine_eco1.toml --record`` on the base engine of
``engine-09`` around the lanes of ``eco1-01``, 65 minutes on 8 threads, at
commit ``7098e76``. The verdict was SIGNOFF PASS, with 29 checks passed.

::

  N/A   frozen       the configuration freezes nothing
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed, 3769 s
  SIGNOFF PASS pwt_engine_eco1: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The only change from ``signoff-engine-eco1-01`` is the configuration, which
no longer freezes the engine against its own layout. Every figure is the
same as in that run: setup +27.2 ps at SS, hold +10.3 ps at FF, 1.86% of
drop on VDD, 537 mW, 181,411 cells over all levels, 28 of 30 mutants caught
and 18 of 20 in control logic, and 99.2% of lines and 99.0% of branches. The
four mutants that survived are kinds that ``doc/verification.rst`` explains.

The project's own checks of this revision are those of
``signoff-engine-eco1-01`` (``make checks-eco1``): all pass but the engine's
clock latency of 549.5 ps against the project's 545 ps.

Not checked by this run: antennas (the kit has none), DRC outside the 348
windows drawn, and a frozen check of the engine, whose layout is the base
engine's own DEF.
