signoff-eco4-01: sign-off of the 1.1 GHz part with revision eco4
================================================================

Whole runs of ``signoff run signoff/NAME.toml --out build/signoff/NAME -j 7
--record`` for all eight configurations of the 1.1 GHz part, two side by
side, on commit ``18c8d7d`` and layouts rebuilt from it on a fresh machine
(``lane-09``, ``engine-11``, the revisions eco1 to eco3 and ``eco4-01``).
Each lane's timing views were written from its run's extraction before its
engines' runs (``views-01``), and each engine's run timed its lanes through
them. None of the runs used ``--release``.

================= ============ ====== ======== ======== ====== ======== ======= =======
configuration     verdict      passed setup SS hold FF  drop   power    cells   mutants
================= ============ ====== ======== ======== ====== ======== ======= =======
``pwt_lane``      SIGNOFF PASS 28     +31.4 ps +5.65 ps 0.94%  89.0 mW  31,058  90.0%
``pwt_lane_eco1`` SIGNOFF PASS 29     +16.7 ps +5.65 ps 0.94%  89.1 mW  31,455  90.0%
``pwt_lane_eco3`` SIGNOFF PASS 29     +16.7 ps +5.65 ps 0.94%  89.1 mW  31,455  90.0%
``pwt_engine``    SIGNOFF PASS 29     +81.6 ps +5.86 ps 1.86%  536.1 mW 22,331  93.3%
``pwt_engine_     SIGNOFF PASS 29     +81.6 ps +5.86 ps 1.86%  536.2 mW 22,331  93.3%
eco1``
``pwt_engine_     SIGNOFF PASS 30     +81.6 ps +5.86 ps 1.86%  536.2 mW 22,333  93.3%
eco2``
``pwt_engine_     SIGNOFF PASS 30     +81.6 ps +5.86 ps 1.86%  536.2 mW 22,333  93.3%
eco3``
``pwt_engine_     SIGNOFF PASS 30     +81.6 ps +5.86 ps 1.86%  536.2 mW 22,333  93.3%
eco4``
================= ============ ====== ======== ======== ====== ======== ======= =======

Drop is the larger rail's; power is at the workload, typical corner. With
``--record`` the record check writes the figures to ``runs/signoff.csv``
instead of comparing them, so it is not applicable, and every count is one
below release 1.1's. The figures equal release 1.1's but for the engines'
hold at FF, +5.86 ps against +5.89 ps, which comes from the lane views of
the sign-off's extraction.

The new revision's run::

  PASS  bench        16 of 16 items passed, 194 s
  PASS  equiv        6 of 6 items passed, 196 s
  PASS  frozen       19 of 19 items passed, 263 s
  PASS  coverage     3 of 3 items passed, 301 s
  PASS  slack        45 of 45 items passed, 325 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   record       22 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS pwt_engine_eco4: 30 passed; not applicable: antenna, rebuilt, faults, record

Its bench ran the twelve runs, ``ring_lone`` among them, on the RTL of eco4;
the frozen check found the base layers, ports, pins, pin order, outline,
clock tree and the layers V3 to V9 as in eco3, and the goals no cell added,
removed or moved, with 13 nets rerouted. Line coverage is 99.3% (99.2% in
eco3). The mutant survivors are the four that every engine run has shown
since release 1.1 (two clock gates' reset paths, a bank clock, a merge
position bit).

``make checks`` and ``make checks-eco1`` to ``make checks-eco4`` then passed
on the data of these runs: 29 chains shifted, no unknown control output
after reset, flat timing func SS +31.2 ps on the base and +16.6 ps on the
revisions with hold +5.6 ps at FF, the own drop 0.79% / 0.93%, and every
revision's spares against the base. ``make handoff`` and ``make
eco-handoff`` wrote the views of every revision from these runs.

The 1.2 GHz grade
-----------------

The grade's layouts were built again from the same commit, and its two
configurations were run whole once more, the lane at 10 threads without
``--record`` and the engine at 12 threads with it, the engine timing its
lanes through the lane views from this run's extraction:

================== ============= ====== ======== ======== ====== ========
configuration      verdict       passed setup SS hold FF  drop   power
================== ============= ====== ======== ======== ====== ========
``pwt_lane_1g2``   SIGNOFF OPEN  25     +35.6 ps +6.69 ps 0.72%  94.5 mW
``pwt_engine_1g2`` SIGNOFF OPEN  25     +31.5 ps +14.43 ps 1.82% 569.2 mW
================== ============= ====== ======== ======== ====== ========

Both are open on the testbench's reset count at 833 ps alone (bench,
coverage, gate-level runs, the lane's mutants and the engine's levels), as in
``signoff-1g2-01``. The lane's record check compared every recorded figure
and passed, so its layout reproduced, and the engine wrote the same hold,
+14.432 ps, and power as before. ``make checks-1g2`` passed on the data of
both runs with the figures of ``signoff-1g2-01`` (flat timing func SS +28.4 /
+23.6 ps and FF +214.9 / +6.6 ps, own drop 0.92% / 0.91%, 29 chains, no
unknown control output after reset), and ``make handoff-1g2`` wrote the
grade's views from them.

Not run: ``--release``.
