signoff-engine-01: first whole sign-off of the engine
=====================================================

``signoff run signoff/pwt_engine.toml`` on ``engine-04``, in 40 minutes on 8
threads, most of them in the DRC deck (348 of the die's 1,740 windows). The
verdict was SIGNOFF FAIL: 21 checks passed, among them slack (45 items),
clocks, routing, grid, placement and the deck's rules, and nine failed.

::

  FAIL  lvs          fail gds/cells: 7 cells differ between the GDS and the database: pwt_lane is not drawn
                     as in its library, u_lane_xneg (pwt_lane) is not at its place in the GDS ...
  FAIL  electrical   fail slew/func/SS: 10 pins over; worst u_lane_zneg/test_mode 0.925 ns (at most 0.32)
  FAIL  crossings    fail unlisted/func: 87 crossings with no [[crossing]] entry
  FAIL  power        fail period/ring_clk: the workload test=workload runs ring_clk at 1 ns, and the mode
                     func signs it off at 10 ns
  FAIL  gatesim      fail final/test=workload: fails from seed1, seed2, seed3, ones: %Error:
                     pwt_lane.sv:572: Assertion failed
  FAIL  levels       fail pwt_lane: build/signoff/pwt_lane/report.json says FAIL

============================ ============================================================== ==============
failure                      cause                                                          fix
============================ ============================================================== ==============
lvs, drc ``gds/cells``       the GDS merge read the lane's cell as its LEF (empty), and     ``flow/gds_merge.py``
                             placed the mirrored lower row by that empty box
electrical ``slew``          ``test_mode`` reached the six lanes unbuffered: the            ``flow/detail_place.tcl``
                             electrical repair leaves nets under case analysis alone
crossings                    the ring node's handshake and resets had no entries            ``[[crossing]]`` rows
power, ir                    the workload ran ``ring_clk`` at 1 ns                          ``[power] workload``
gatesim                      the lane RTL's assertions fire at time 0 from a random         pending, RTL
                             start; the synthesized netlist passes
levels, record               the lane's own run had failed; no recorded row yet             next runs
============================ ============================================================== ==============

The merge now reads every cell from the GDS files and moves a turned block
until its corner meets the DEF's. The repair runs with ``scan_en`` and
``test_mode`` free of their case analysis, so both get buffer trees. Run on
the next layout with ``--only lvs,electrical,crossings``, all three passed.

================================ ==================
figure                           signoff-engine-01
================================ ==================
setup slack, slow                +33.9 ps
hold slack, fast                 +2.7 ps
clock latency (mean)             493 ps
clock skew, port registers       34.0 ps, 19.9 ps
clock slew, typical              25.3 ps
cells, all levels                179,286
================================ ==================
