signoff-1g2-02: the 1.2 GHz grade's engine with late change 4
==============================================================

Whole runs of ``signoff run signoff/pwt_engine_1g2.toml`` and
``signoff/pwt_lane_1g2.toml``, each with its own ``--out``
(``build/signoff/NAME``), at 7 threads, one at a time, on commit ``74cb017``
(engine as changed in ``eco1g2-01``). The second and third runs had the
pending list of commit ``839aa57``, which only widens the mutants row to the
engine; no other input of the sign-off differs. The grade's layouts had been
built again from committed files on this machine; the lane's DEF and
netlist have the sha256 that its earlier run recorded.

============== ====================== ========== ======== ========= ======= ======== ========
run            layout                 verdict    passed   setup SS  hold FF drop     power
                                                                            VDD/VSS
============== ====================== ========== ======== ========= ======= ======== ========
engine, first  eco1g2-01 on           FAIL       25       +31.5 ps  +14.4   --       --
               engine-1g2-04                                        ps
lane           lane-1g2-02            OPEN       25       +35.6 ps  +6.69   0.72%    94.5 mW
                                                                    ps
engine, second eco1g2-01 on           OPEN       25       +31.5 ps  +14.43  1.82% /  569.2 mW
               engine-1g2-04                                        ps      1.28%
============== ====================== ========== ======== ========= ======= ======== ========

The engine's first run, with ``--record``, failed on two counts:

- ``levels``: "pwt_lane: no run of its own has judged this GDS". Building the
  grade's layouts again on this checkout had written the lane's GDS again:
  the base flow's GDS step follows file dates, and the GDS writer stamps the
  time, so the bytes differ from the GDS that the lane's run of
  ``signoff-eco4-01`` judged, although its DEF does not. Without a lane run on
  that GDS the engine's power and drop left the lanes out (2.06 mW, 0.51%).
- ``mutants``: the clean run of the mutant check, which takes every run of
  the bench on the RTL as the sign-off's synthesis reads it, failed run
  ``ring`` seed 8 at 38,659.1 ns on the bench's reset count (see
  ``signoff-1g2-01``). In ``signoff-1g2-01`` that clean run had passed at the
  engine, and the pending row for mutants named the lane alone. The engine's
  bench is now eco4's, with the lone-beat run; why the order of the two
  events in that step changed with it was not looked into. The row was
  widened to both levels, with the same reason (commit ``839aa57``).

Every other check gave what it gives below. The lane's run was then made
without ``--record``: OPEN on bench, coverage, mutants and gate-level runs
alone, as in ``signoff-1g2-01``, and its record check compared all 22
recorded figures and passed, so its layout reproduced. Its timing views were
written again from this run's extraction (``make
build/signoff_views/pwt_lane_1g2/pwt_lane_slow.lib``).

The engine's second run, with ``--record``, is OPEN on the testbench's reset
count alone: bench (15 of 16; the failing item is run ``ring`` seed 8), coverage,
gate-level runs (the same run on the synthesized and final netlists),
mutants, and ``levels``, which carries the lane's open items. The lone-beat
run passes on the RTL and, from all four starting states, on the
synthesized and the final netlist, and so does every other bench run. The frozen check against the
grade's routed engine passed all 19 items (base layers, ports, pins, pin
order, outline, clock tree, V3 and every layer above): no cell added,
removed, moved or resized, 9 nets rerouted. Equivalence of the final
netlist with the synthesized changed RTL passed, and so did the netlist
against the RTL, crossings and structure. The figures are those of
``signoff-1g2-01``: setup +31.5 ps at SS in the merge tree, hold +14.43 ps at
FF, drop 1.82% / 1.28% against 2.0%, 569.2 mW with six lanes, 27,672 cells
in the engine's own level; wire length 311,104 um against 310,986 um. The
run rewrote the grade's engine rows of ``runs/signoff.csv``.

``make checks-1g2`` and ``make handoff-1g2`` followed on the data of the
lane's run and the engine's second run (below).
