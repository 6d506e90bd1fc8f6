grid-1g2-01: power grid of the 1.2 GHz grade
============================================

At 833 ps a lane draws about 6% to 9% more than the 89.0 mW of
``signoff-1.1-01``, and both levels' static drop, 0.94% in the lane and
1.86% in the engine, then reaches its share (1.0% and 2.0%). We tried denser
grids on the release 1.1 layouts (``lane-09``, ``engine-11``) with lane
power 1.09 times that of release 1.1. Each trial ripped up the supply nets
and the signal wiring of the routed database, built the grid again with
``flow/pdn_lane.tcl`` or ``flow/pdn_engine.tcl`` and the trial's settings,
and ran OpenROAD's ``analyze_power_grid`` on 4 threads:

- lane: every instance at its sign-off power (``power/instances.tsv`` plus
  the memories' ``macro_mw``) times the scale, fed over the lane's M6 pins;
- engine: each lane instance at the lane's sign-off power times the scale,
  fed at the bump points of the sign-off configuration.

Layer and cut resistances are those of the project's drop check. On the
unchanged grids both analyses gave the sign-off's figures of
``signoff-1.1-01`` (lane 6.59 / 6.45 mV, 0.94% / 0.92%; engine 13.01 /
10.74 mV, 1.86% / 1.53%), also after the grid was built again, so the
rebuild itself changes nothing. A lane trial took about 2 minutes, an
engine trial about 7 minutes and 5 GB. The engine's own check
(``scripts/ir_spread.py --lane-scale``) ran on the same grids, built again
in the layout tool.

========================= ============== ============== ============== ===========
grid, lane power x 1.09   lane           engine         engine, own    strap share
                                                        check          of tracks
========================= ============== ============== ============== ===========
lane M5 at 5.4 um         1.03% / 1.00%  --             --             M5 11.8%
lane M5 at 4.8 um         0.80% / 0.75%  --             --             M5 12.9%
lane M5 at 4.32 um        0.71% / 0.75%  --             --             M5 13.8%
lane M5 at 3.6 um         0.71% / 0.65%  --             --             M5 15.2%
lane M5 at 2.7 um         0.71% / 0.65%  --             --             M5 18.0%
engine M7 at 2.7 um       --             2.03% / 1.67%  0.80% / 1.01%  M7 51.3%
engine M7 at 2.16 um      --             1.87% / 1.31%  0.79% / 0.94%  M7 63.7%
engine M7 at 1.8 um       --             1.77% / 1.20%  --             M7 76.8%
========================= ============== ============== ============== ===========

Figures are VDD / VSS. The strap share is that of the M5 track length in the
lane's core, and of the M7 track length over the six lanes. The engine's own
check at 1.06 read 0.79% / 0.98% on the grid of release 1.1. The worst
points were these, at 4.8 um in the lane and 2.16 um in the engine::

  lane    VDD 5.60 mV at clkbuf_memory_u_stage_u_macro (51.408, 76.410)
  lane    VSS 5.22 mV at clkbuf_memory_u_stage_u_macro (51.408, 76.680)
  engine  VDD 13.10 mV at u_lane_zneg (498.140, 61.683)
  engine  VSS 9.16 mV at u_lane_xneg (103.292, 63.498)

The grade takes lane M5 at 4.8 um and engine M7 at 2.16 um with an offset
of 1.876 um, which keeps the ``clk`` track over ``u_lane_yneg`` free (no M7
strap within 0.088 um of x = 297.04 um). With the settings unset, the
floorplan stage of both levels (8 threads) wrote a DEF equal byte for byte
to that of release 1.1. With the grade's settings, the floorplans of the
1.1 netlists keep every pin, component, M6 strap and M6 obstruction.

Not checked: no layout of the grade was placed or routed, so the M5 and M7
tracks that the straps take are counted, not routed. The sign-off itself
did not run on these grids, and the deck's rules were not run on the new
vias, though every via array keeps the cut pitches of the grid of release
1.1. The trial scripts stayed outside the project.
