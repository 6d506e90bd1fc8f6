Runs
====

One line for each layout run that decided something. Times are in ps at the
slow corner (setup) and the fast corner (hold) with derates and uncertainty,
from the layout tool's own timing: before the clock tree with ideal clocks,
after routing with its extracted parasitics. Overflow is the number of
global-route edges over the adjusted capacity, in the congestion estimate of
a placed level or in the global route of a routed one. DRC is the detailed
router's count. Memory views are typical-only, so every slack here is an
estimate. Pictures are those of the runs named, and the sign-off runs have
records of their own (``signoff-*.rst``).

=========== ================= ====== ===== ===== ======== ===== ============= ===========================
run         stage reached     WNS    TNS   hold  overflow DRC   area          note
=========== ================= ====== ===== ===== ======== ===== ============= ===========================
lane-01     placed            +42.3  0     --    --       --    190.5 x 126.9 first lane netlist, 31,125
                                                                              cells synthesized
lane-02     placed            +47.9  0     --    285      --    188.4 x 125.6 tie cells crowd the bank
                                                                              channel
lane-03     placed            +59.0  0     --    --       --    183.2 x 122.0 trial with one translator
lane-04     placed            +51.2  0     --    1        --    188.8 x 125.8 tie cells per memory;
                                                                              ``lane-04-place.png``
ci-01       global placement  --     --    --    --       --    188.8 x 125.8 equivalence without answer,
                                                                              then passed
engine-01   placed            -5.0   -5.0  --    7        --    603.1 x 286.5 chain pin in func mode
engine-02   placed            +66.6  0     --    2        --    603.1 x 286.5 ``engine-02-place.png``
lane-05     hold repair       +14.5  0     +5.3  --       --    183.2 x 122.0 one translator, 28,682
                                                                              cells; two give 33,524
lane-06     routed            +5.4   0     +5.6  2        0     183.2 x 122.0 left bank column faces
                                                                              west, pin strip for the
                                                                              right one
engine-03   routed            +10.9  0     +10.2 1        0     586.2 x 278.9 31,645 cells, hold padding
lane-07     routed            +25.0  0     +5.1  0        0     185.8 x 123.9 FAx1 out, memory clocks
engine-04   routed            +26.6  0     +5.1  2        0     594.0 x 282.7 21,506 cells
lane-08     routed            +31.8  0     +4.9  0        0     185.8 x 123.9 test controls buffered;
                                                                              ``lane-08-route.png``
engine-05   routed            +9.7   0     +5.1  2        0     594.0 x 282.7 22,608 cells;
                                                                              ``engine-05-route.png``
engine-06   routed            +3.4   0     +12.1 1        0     594.0 x 282.7 hold margin 12 ps, heavier
                                                                              M7 to M9 mesh
engine-07   routed            +21.0  0     +12.0 3        0     594.0 x 282.7 M8, M9 at 6 um, bump array
                                                                              centred;
                                                                              ``engine-07-route.png``
engine-08   routed            +11.6  0     +12.1 4        0     594.0 x 282.7 M7 at 2.7 um over the lanes
engine-09   routed            +18.5  0     +12.1 3        0     594.0 x 282.7 clock skew bound 25 ps
eco1-01     late change, lane +1.5   0     +5.1  --       0     185.8 x 123.9 rounding, second patch;
                                                                              first one -519.2 ps
eco2-01     late change,      +18.4  0     +12.1 --       0     594.0 x 282.7 credit check, 2 cells
            engine
engine-10   routed            +98.0  0     +12.1 5        0     594.0 x 282.7 clk on M7 mid south, trunk
                                                                              to the lanes; 21,980 cells;
                                                                              ``engine-10-route.png``
lane-09     routed            +27.5  0     +9.1  9        0     185.8 x 123.9 release 1.1 base: 18 spare
                                                                              islands, revision-ID pairs,
                                                                              hold margin 9 ps
engine-11   routed            +76.1  0     +12.1 5        0     594.0 x 282.7 release 1.1 base: 16 spare
                                                                              islands on the spine, no
                                                                              loadless cells, lanes in the
                                                                              core
eco3-01     late change,      +2.4   0     +9.1  --       0     185.8 x 123.9 metal only: 5 spare gates,
            both levels                                                       version bit 0; M2 to M4 and
                                                                              V1 to V3 changed;
                                                                              ``eco3-01-diff.png``
eco3-02     late change,      +2.4   0     +9.1  --       0     185.8 x 123.9 eco3 again: the D net of
            both levels                                                       ``cfg_error`` grows by a
                                                                              branch, each version tie
                                                                              keeps a net; M2, M3, V1
                                                                              and V2 changed;
                                                                              ``eco3-02-diff.png``
lane-1g2-01 routed            +22.7  0     +9.0  0        0     185.8 x 123.9 1.2 GHz grade: synthesis at
                                                                              833 ps, 1.1 GHz outline and
                                                                              grid; drop 1.09% at sign-off
engine-1g2- routed            +27.5  0     +11.9 2        0     594.0 x 282.7 1.2 GHz grade around
01                                                                            lane-1g2-01, not signed off
lane-1g2-02 routed            +32.6  0     +9.1  6        0     185.8 x 123.9 M5 straps at 4.32 um;
                                                                              ``lane-1g2-02-route.png``
engine-1g2- routed            +27.4  0     +11.9 3        0     594.0 x 282.7 M7 over the lanes at
02                                                                            2.16 um; hold +2.1 ps at
                                                                              sign-off;
                                                                              ``engine-1g2-02-route.png``
engine-1g2- routed            +24.5  0     +16.0 6        0     594.0 x 282.7 hold margin 16 ps, 23,728
03                                                                            cells
engine-1g2- routed            +21.4  0     +24.1 4        0     594.0 x 282.7 hold margin 24 ps, 27,672
04                                                                            cells
eco4-01     late change,      +76.1  0     +12.1 --       0     594.0 x 282.7 metal only on eco3's engine:
            engine                                                            2 spare gates drop a lone
                                                                              ring beat, version 4; M2,
                                                                              M3, V1 and V2 changed;
                                                                              ``eco4-01-diff.png``
eco1g2-01   late change,      +21.4  0     +24.1 --       0     594.0 x 282.7 metal only on the grade's
            engine                                                            engine (engine-1g2-04): 2
                                                                              spare gates drop a lone
                                                                              ring beat, version 5; M2,
                                                                              M3, V1 and V2 changed;
                                                                              ``eco1g2-01-diff.png``
=========== ================= ====== ===== ===== ======== ===== ============= ===========================

Release 1.0 (commit ``51805c5``) rebuilt ``lane-08``, ``engine-10`` and the
revisions ``eco1-01`` and ``eco2-01`` from the RTL on a fresh clone, with the
same layouts, and signed them off under the release bars; its record is
``release-1.0.rst``, with copies of its hand-off manifests in
``release-1.0/``.

``drc-draws-01.rst`` records further draws of the sign-off's DRC windows on
the release's layouts (``--only drc`` with other seeds).

The revisions eco1 and eco2 of release 1.1 were built again on ``lane-09``
and ``engine-11`` by the same scripts (flow timing of the eco1 lane +2.4 ps
setup and +9.1 ps hold, of the eco2 engine +76.1 and +12.1 ps); their
records are the sign-off runs. ``signoff-1.1-01.rst`` records the sign-off
of all seven configurations of release 1.1.

Release 1.1 (commit ``61a623e``) rebuilt ``lane-09``, ``engine-11`` and the
revisions eco1, eco2 and eco3 from the RTL on a fresh clone of its parent,
with the same layouts, and signed all seven configurations off under the
release bars; its record is ``release-1.1.rst``, with copies of its hand-off
manifests in ``release-1.1/``.

``grid-1g2-01.rst`` records the trials of the 1.2 GHz grade's power grid on
the release 1.1 layouts, and ``signoff-1g2-01.rst`` the sign-off runs of the
grade. ``signoff-1g2-02.rst`` records the sign-off of the grade's engine with
late change 4 (``eco1g2-01``).

``views-01.rst`` records the timing views written from the sign-off's
extraction, and ``signoff-eco4-01.rst`` the sign-off of all eight
configurations of the 1.1 GHz part with them, on the commit of ``eco4-01``.
