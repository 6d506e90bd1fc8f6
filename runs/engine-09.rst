engine-09: a tighter bound on the engine's clock skew
=====================================================

The project's own clock check on ``engine-08`` (``make checks``, on the
sign-off's netlists and parasitics) found the engine's own registers 46.3 ps
apart at the slow corner, against the project's limit of 5% of the period
(45.5 ps)::

  slow  pwt_engine   clk          4853    489.9    525.6    536.2    46.3
  FAIL func_slow: clk skew 46.3 ps over pwt_engine, above 5% of 909 ps

The tree builder was bounded at 40 ps. ``engine-09`` is ``engine-08`` with the
bound at 25 ps, built again from the floorplan. Its whole sign-off on
``engine-08`` (``signoff-engine-05``, started first) was stopped after 25
minutes, with every check up to the drop passed, when this layout replaced it.

=================================== =============== ===============
figure                              engine-08       engine-09
=================================== =============== ===============
engine registers, slow: earliest    489.9 ps        520.2 ps
engine registers, slow: latest      536.2 ps        541.3 ps
engine register skew, slow / fast   46.3 / 47.1 ps  21.2 / 17.1 ps
skew across the hierarchy, slow     70.9 ps         53.3 ps
worst setup slack, slow (flow)      +11.6 ps        +18.5 ps
worst hold slack, fast (flow)       +12.1 ps        +12.1 ps
router violations                   0               0
=================================== =============== ===============

The engine-09 clock figures above come from the flow's own parasitics. On the
sign-off's netlists and parasitics (``signoff-engine-06``) the engine's
registers see the clock from 524.9 to 549.5 ps, 24.6 ps apart, so the skew
now meets the project's limit but the latest register misses the project's
545 ps by 4.5 ps; ``engine-08`` met that limit (536.2 ps) and missed the
skew. Both stand in ``signoff/pending`` under ``clock_latency``. The layout
comes out the same at 4 and 8 threads.
