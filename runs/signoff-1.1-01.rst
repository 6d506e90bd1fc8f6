signoff-1.1-01: the seven configurations of release 1.1, one by one
====================================================================

Whole sign-off runs of every configuration of release 1.1 on the layouts of
``lane-09``, ``engine-11``, their revisions eco1 and eco2, and ``eco3-01``,
built at commit ``33522ec`` (eco3's timing stage and picture at
``6f7a9f0``). The runs ran side by side, three or four at a time at 4 to 6
threads, each with its own output folder. These are working runs, not the
release: the release runs every configuration again from a fresh clone
under ``--release``.

==================== ============== ========== ========== ========== ========== =====================
configuration        verdict        checks     setup, SS  hold, FF   cells      note
==================== ============== ========== ========== ========== ========== =====================
``pwt_lane``         SIGNOFF PASS   29         +31.4 ps   +5.7 ps    31,058     record within 2%
``pwt_lane_eco1``    SIGNOFF PASS   30         +16.7 ps   +5.7 ps    31,455     63 moved, 407 added
``pwt_lane_eco3``    SIGNOFF PASS   29         +16.7 ps   +5.7 ps    31,455     0 moved, 0 added,
                                                                                15 nets rerouted
``pwt_engine``       SIGNOFF PASS   30         +81.6 ps   +5.9 ps    22,331     third run, ``record``
                                                                                failed twice before
``pwt_engine_eco1``  SIGNOFF PASS   29         +81.6 ps   +5.9 ps    22,331     recorded
``pwt_engine_eco2``  SIGNOFF PASS   30         +81.6 ps   +5.9 ps    22,333     2 added, 0 moved
``pwt_engine_eco3``  SIGNOFF PASS   30         +81.6 ps   +5.9 ps    22,333     0 moved, 0 added,
                                                                                1 net rerouted
==================== ============== ========== ========== ========== ========== =====================

Both levels close hold with at least 5 ps at FF, as the metal-only change
needs: the lane with +5.65 ps (+2.7 ps in release 1.0) and the engine with
+5.89 ps (+7.1 ps). The sign-off reads the lane's hold 3.4 ps below the
flow's +9.05 ps, more than the 2.2 ps of release 1.0, so the 9 ps margin
left 0.65 ps over the 5 ps aim. The engine reads 6.2 ps below the flow's
+12.1 ps.

``pwt_engine`` failed only its ``record`` check, which holds the main
figures to ``runs/signoff.csv``:

::

  FAIL  record       22 of 24 items passed, 0 s
          fail cell_area_um2: 3597.9, recorded as 3518.6 (within 70.4)
          fail setup_slack_ns: 0.081563, recorded as 0.10558 (within 0.0182)

The spare islands and revision ties add 272 cells at the engine level, and
the worst setup path moved from +105.6 to +81.6 ps. Those figures were
renewed with ``signoff run signoff/pwt_engine.toml --only size,slack,record
--record`` (4 figures written) and the eco runs were recorded with
``--record``; a second whole run of ``pwt_engine`` against the renewed file passed 29 of
its 30 checks and failed ``record`` again on the cell area alone, which
those checks do not give:

::

  FAIL  record       23 of 24 items passed, 0 s
          fail cell_area_um2: 3597.9, recorded as 3518.6 (within 70.4)

``signoff run signoff/pwt_engine.toml --only placement,record --record``
then renewed the die, core and cell areas (3 figures). A third whole run
at commit ``5cf410f`` (7 threads, alone beside ``make ci``, 44 min) passed
every check against the renewed file:

::

  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS pwt_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures equal the first run's (setup +81.6 ps, hold +5.89 ps, cell area
3,597.9 um2).

The frozen check of ``pwt_lane_eco3`` against the lane of eco1 keeps the
base layers, ports, pins, pin order, outline, clock tree and the layers V4
to V9 and M5 to M9:

::

  PASS  frozen       17 of 17 items passed
  cells_added 0, cells_moved 0, cells_resized 0, cells_removed 1, nets_rerouted 15

The first run listed M1 as well and failed on it: the new V1 vias have their
landings on M1 (``fail layer/M1: 15 changes: _05892_ (VIA12 new at 74.655
8.181), ...``), although the M1 mask does not change (``eco3-01``). M1 left
the list. The one cell that the sign-off counts as removed is not missing
from the layout: base_layers finds no change, and its frozen data hold
332,141 instances before and after. The only cell of eco3's netlist without
any connection is the TIELO of version bit 0 (``u_regs.u_revision.g_bit[0].u_low
()``), which is the likely count. ``equiv`` proved the spare-gate netlist
equal to the synthesized eco3 RTL, and ``rtl`` to the RTL.

The run of ``pwt_engine_eco2`` that started with four others was killed by
the kernel's out-of-memory killer after 16 minutes (its sign-off process
held 10.5 GB); it ran again once two engine runs had ended.

The project's own checks on this data passed (``make checks`` on
``pwt_lane`` and the first ``pwt_engine`` run, ``make checks-eco1``,
``make checks-eco2`` and ``make checks-eco3`` as the README's *Status*
gives them): the scan shift through all 29 chains (lane 1,695 to 1,696
flops a chain with its spare flops, engine 1,216 to 1,217 and the ring
chain 222), the four-state reset run with no unknown output, flat timing in
both modes at both corners, the clocks, the cell mix, the M6 reservation,
the engine's drop with the lanes spread, and the spares of every revision
against the base.

=================================== ====================== ======================
figure (make checks)                release 1.0            1.1, this run
=================================== ====================== ======================
flat timing, func SS setup / hold   +34.5 / +18.8 ps       +31.2 / +23.3 ps
flat timing, func FF setup / hold   +273.0 / +2.7 ps       +284.7 / +5.6 ps
clock skew, lane / engine / flat    26.8 / 36.4 / 62.5 ps  27.1 / 38.9 / 68.2 ps
latest clock arrival, flat, SS      458.4 ps               489.6 ps
SLVT share, lane / engine level     1.9% / 3.7%            1.2% / 2.8%
engine drop, lanes spread, VDD/VSS  0.83% / 0.93%          0.79% / 0.93%
=================================== ====================== ======================

Not checked by these runs: antennas (the kit has none), and DRC outside the
windows that each run drew.
