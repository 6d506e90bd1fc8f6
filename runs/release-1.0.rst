release-1.0: every level and revision from a fresh clone
========================================================

Release 1.0 is commit ``51805c5``. It was cloned fresh into a folder of its
own, with ``build/`` a link to an empty cache folder, and built in three
steps, each started only after the one before had ended with exit 0. Every
step ran at 8 threads (``THREADS`` = 8, the make default) on the 15-core
machine, one at a time, with nothing else heavy beside them.

=================================== ========== ========== ========== =====
step                                start      end        time       exit
=================================== ========== ========== ========== =====
``make ci`` (by ``.ci/run``, empty  01:43:36   01:53:59   10 min     0
home folder)
``make signoff``, with              01:53:59   04:19:50   2 h 26 min 0
``SIGNOFF_FLAGS=--release``
``make handoff eco-handoff``        04:19:50   04:20:23   33 s       0
=================================== ========== ========== ========== =====

Times are UTC on 2026-12-24. ``make signoff`` broke down as follows (from
the build folder's file times and the sign-off's logs):

=========================================================== ========== ========== ========
part                                                        start      end        time
=========================================================== ========== ========== ========
lane, RTL to GDS, abstract, pin order, three timing views   01:53:59   01:54:46   1 min
engine, RTL to GDS, three timing views, abstract            01:54:46   01:56:02   1 min
``signoff run signoff/pwt_lane.toml --release``             01:56:06   02:11:45   16 min
``signoff run signoff/pwt_engine.toml --release``           02:11:49   02:43:08   31 min
``make checks`` and ``check-ir-bad``                        02:43:08   02:44:46   2 min
revisions eco1 and eco2: netlist updates, repair, GDS,      02:44:46   02:47:18   2 min
views
``signoff run signoff/pwt_lane_eco1.toml --release``        02:47:22   03:05:09   18 min
``signoff run signoff/pwt_engine_eco1.toml --release``      03:05:15   03:39:24   34 min
``signoff run signoff/pwt_engine_eco2.toml --release``      03:39:30   04:15:34   36 min
``make checks-eco1 checks-eco2``                            04:15:34   04:19:50   4 min
=========================================================== ========== ========== ========

Verdicts
--------

Every sign-off ran with ``--release``, so an open item would have failed it.
``signoff/pending`` is empty at this commit.

=================== ============== ==============================================
configuration       verdict        checks
=================== ============== ==============================================
``pwt_lane``        SIGNOFF PASS   29 passed; not applicable: frozen, antenna,
                                   rebuilt, levels, faults
``pwt_engine``      SIGNOFF PASS   30 passed; not applicable: frozen, antenna,
                                   rebuilt, faults
``pwt_lane_eco1``   SIGNOFF PASS   30 passed; not applicable: antenna, rebuilt,
                                   levels, faults
``pwt_engine_eco1`` SIGNOFF PASS   30 passed; not applicable: frozen, antenna,
                                   rebuilt, faults
``pwt_engine_eco2`` SIGNOFF PASS   31 passed; not applicable: antenna, rebuilt,
                                   faults
=================== ============== ==============================================

The log of ``make signoff``, the lines of each run's command, DRC, record and
verdict::

  signoff run signoff/pwt_lane.toml --out build/signoff/pwt_lane -j 8 --release
  PASS  drc          3 of 3 items passed, 628 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS pwt_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  signoff run signoff/pwt_engine.toml --out build/signoff/pwt_engine -j 8 --release
  PASS  drc          3 of 3 items passed, 1878 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS pwt_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  signoff run signoff/pwt_lane_eco1.toml --out build/signoff/pwt_lane_eco1 -j 8 --release
  PASS  drc          3 of 3 items passed, 771 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS pwt_lane_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  signoff run signoff/pwt_engine_eco1.toml --out build/signoff/pwt_engine_eco1 -j 8 --release
  PASS  drc          3 of 3 items passed, 2048 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS pwt_engine_eco1: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  signoff run signoff/pwt_engine_eco2.toml --out build/signoff/pwt_engine_eco2 -j 8 --release
  PASS  drc          3 of 3 items passed, 2164 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS pwt_engine_eco2: 31 passed; not applicable: antenna, rebuilt, faults

Each run has one check more than its closure run at ``fdd99b9``: ``record``,
which compares the run's figures with ``runs/signoff.csv`` and which those
runs, writing that file with ``--record``, had as not applicable. It passed
in every run (22 to 24 figures each).

The project's own checks passed on the release's sign-off data, with the
figures that the README gives for the closure data. ``make checks``
(base): the scan shift through all 29 chains with 0 failures, the four-state
reset run with 0 unknown outputs, flat timing in ``func`` at SS +34.5 ps of
setup and +18.8 ps of hold and at FF +273.0 and +2.7 ps, the clock table
(engine registers 395.9 to 432.2 ps at SS, every register of ``clk`` at most
458.4 ps, skew 62.5 ps over all), the cell mix (SLVT 1.9%, 3.7% and 2.1%),
the M6 reservation (0 shapes in the reserved groups, 0 groups blocked in the
engine's abstract) and the engine's drop with the lanes spread (0.83% and
0.93%); ``check-ir-bad`` failed the drop check on lanes at three times their
power, as it should. ``make checks-eco1`` and ``make checks-eco2``: the same,
with flat timing in ``func`` at SS +12.0 and +18.8 ps.

Figures against the README
--------------------------

The sign-off reports of the release (``report.json`` of each run) were read
against those of the closure runs, figure by figure. Every figure is equal
to the last digit, except ``rtl_simulation_s``, the wall time of the RTL
simulation (14.5 to 19.2 s here, 16.4 to 23.6 s there). The figures that the README and
the integration notes give from the closure runs therefore stand as they
are:

=================================== ===================== =====================
figure                              closure runs          release-1.0
=================================== ===================== =====================
lane setup, SS / hold, FF           +38.0 / +2.7 ps       +38.0 / +2.7 ps
engine setup, SS / hold, FF         +105.6 / +7.1 ps      +105.6 / +7.1 ps
eco1 lane setup, SS / hold, FF      +21.2 / +2.7 ps       +21.2 / +2.7 ps
eco1, eco2 engine setup / hold      +105.6 / +7.1 ps      +105.6 / +7.1 ps
lane cells, placed                  30,598                30,598
engine cells, placed                21,980                21,980
lane / engine die area              23,021 / 167,918 um2  23,021 / 167,918 um2
lane static drop VDD / VSS          0.85% / 0.94%         0.85% / 0.94%
engine static drop VDD / VSS        1.86% / 1.54%         1.86% / 1.54%
own drop check, lanes along straps  0.83% / 0.93%         0.83% / 0.93%
power, TT, workload: lane / engine  89.1 / 536.2 mW       89.1 / 536.2 mW
flat timing, func SS setup / hold   +34.5 / +18.8 ps      +34.5 / +18.8 ps
flat timing, func FF setup / hold   +273.0 / +2.7 ps      +273.0 / +2.7 ps
clock, engine registers at SS       395.9 to 432.2 ps     395.9 to 432.2 ps
clock, every register of clk at SS  up to 458.4 ps        up to 458.4 ps
skew at SS: lane / engine / all     26.8 / 36.4 / 62.5 ps 26.8 / 36.4 / 62.5 ps
SLVT share: lane / engine / flat    1.9 / 3.7 / 2.1%      1.9 / 3.7 / 2.1%
scan chains, shift failures         29, 0                 29, 0
=================================== ===================== =====================

The layouts are the same too. Each sign-off report lists a checksum of every
input it read. Against the closure runs' reports, only the GDS files differ,
and they differ only in the dates that a GDS stores in its library and
structure headers: with those blanked (a few lines of Python, run by hand,
not kept), the lane's, the engine's and the eco1 lane's and engine's GDS are
byte for byte the closure's. The DEF, netlists, constraints, RTL and
settings have the same checksums. The same holds for the eco2 engine.

Hand-off
--------

``make handoff eco-handoff`` wrote twelve files for each level of each
revision (``base``, ``eco1``, ``eco2``), and every delivered SDC passed
``scripts/check_sdc_standalone.py`` (2 files, 0 failures, six times). Each
revision's ``MANIFEST.txt`` names commit ``51805c5``, with no uncommitted
change, and the sign-off run that gave the parasitics, each with verdict
PASS. Copies of the three manifests, with each file's checksum, are in
``runs/release-1.0/``.

Against the hand-off that the closure session built on the closure runs'
data (its manifests name ``647c111`` with uncommitted changes for the base
and ``cec0648`` for eco1 and eco2), every file has the same
checksum except the GDS and the SPEF files. The GDS files differ only in
their header dates, as above, and the SPEF files only in their ``*DATE``
line.

Differences
-----------

- The closure's sign-offs took 22, 35, 22, 40 and 38 minutes; these took
  16, 31, 18, 34 and 36 minutes. The figures did not change with the time.
- ``record`` now applies and passes in every run (above).
- ``make ci`` took 10 minutes here, against 13 on the clone of ``effed70``.
- The closure's hand-off manifests named a commit with uncommitted
  changes; the release's name a clean ``51805c5``.
- No figure, layout or view differs beyond dates and the simulation's wall
  time.

What this release does not cover
--------------------------------

The release changes nothing in the list of open points in the README
(*Known weaknesses*): the DRC deck's share of windows (348 of 1,740 in the
engine, 50 of 247 in the lane; further draws after the release, in
``drc-draws-01.rst``, found no violation and raised these to 943 and 138), no frozen check for the eco1 engine, the
unbuffered ``clk`` wire over a lane, the engine's hold at +7.1 ps against the
flow's 12 ps margin, the floorplan scripts' truncating "up" rounding and
six loadless cells in the engine.
