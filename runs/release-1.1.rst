release-1.1: every level and revision from a fresh clone
========================================================

Release 1.1 is commit ``61a623e``. It adds spare islands and revision IDs to
both levels, rebuilds eco1 and eco2 on that base, and adds revision eco3,
which changes metal and via layers only. Its parent ``e9398b6`` was cloned
fresh into a folder of its own, with ``build/`` a link to an empty cache
folder, and built in steps, each started only after the one before had ended
with exit 0. The layouts were built at 8 threads (``THREADS``, the make
default). The sign-offs ran three side by side at 5 threads each
(``SIGNOFF_PARALLEL=3 SIGNOFF_THREADS=5``), each engine after its lane, with
nothing else heavy on the 15-core machine.

The hand-off then stopped on ``e9398b6``, because the make rule of ``make
eco-handoff`` named the eco3 engine's views by variables that were not yet
set where the rule is read (``No rule to make target '/pwt_engine.lef'``).
``61a623e`` moves those two prerequisites to where the variables are set and
changes nothing else. No stage, check or sign-off reads the make files (no
sign-off report lists one among its inputs, and no stage reran), so the
clone was moved on to ``61a623e`` and the hand-off was written there, on the
same build folder. ``make ci`` on a second fresh clone, of ``61a623e``,
passed as well.

========================================= ========== ========== ========== =====
step                                      start      end        time       exit
========================================= ========== ========== ========== =====
make ci by .ci/run, empty home            21:24:09   21:36:20   12 min     0
folder, on e9398b6
make signoff (note 1)                     21:36:20   23:38:38   2 h 2 min  2
make signoff-run-pwt_engine_eco3          23:39:53   00:13:27   34 min     0
(note 2)
make -k checks check-ir-bad               00:13:27   00:22:04   9 min      0
checks-eco1 checks-eco2 checks-eco3
make handoff eco-handoff, e9398b6         00:22:04   00:22:31   27 s       2
make handoff eco-handoff, 61a623e         00:58:44   00:59:20   36 s       0
make ci on a fresh clone of 61a623e       00:58:44   01:11:19   13 min     0
(.ci/run, empty home folder)
========================================= ========== ========== ========== =====

Note 1: with ``SIGNOFF_FLAGS=--release SIGNOFF_PARALLEL=3 SIGNOFF_THREADS=5``.
Note 2: with ``SIGNOFF_FLAGS=--release SIGNOFF_THREADS=12``.

Times are UTC on 2026-12-24 and 25. ``make signoff`` ended with exit 2 because the
kernel's out-of-memory killer ended the sign-off of ``pwt_engine_eco3`` 23
minutes into its run (at 22:44, in its gate-level simulation), while three
engine runs shared the machine's 47 GB; free memory had dropped to 0.8 GB.
The other six runs went on and passed, and ``make signoff`` then stopped
before the project's checks. The eco3 engine was signed off again alone
with the same flags by the target that ``make signoff`` runs for it. The
checks followed as ``make signoff`` would have run them, and then the
hand-off. Every
configuration was thus signed off under ``--release`` on the same commit and
the same build folder. The Makefile's note and the README, after the release,
ask for at most two sign-offs side by side on this machine.

``make signoff`` broke down as follows (from the build folder's file times
and the sign-off's logs):

=========================================================== ========== ========== ========
part                                                        start      end        time
=========================================================== ========== ========== ========
lane, placement to GDS, abstract, pin order, three views    21:36:20   21:37:18   1 min
(global placement had been made by ``make ci``)
engine, RTL to GDS, three timing views, abstract            21:37:18   21:38:55   2 min
revisions eco1, eco2 and eco3: netlist updates, repair,     21:38:55   21:48:02   9 min
metal-only change, GDS, views
``pwt_lane``, ``pwt_lane_eco1``, ``pwt_lane_eco3`` side by  21:48:02   22:21:53   33 min
side
``pwt_engine``, ``pwt_engine_eco1``, ``pwt_engine_eco3``    22:20:43   23:20:25   60 min
side by side (the eco3 run killed at 22:44)
``pwt_engine_eco2``                                         22:45:04   23:38:38   54 min
=========================================================== ========== ========== ========

Verdicts
--------

Every sign-off ran with ``--release``, so an open item would have failed it.
``signoff/pending`` is empty at this commit.

===================== ============== ==============================================
configuration         verdict        checks
===================== ============== ==============================================
``pwt_lane``          SIGNOFF PASS   29 passed; not applicable: frozen, antenna,
                                     rebuilt, levels, faults
``pwt_lane_eco1``     SIGNOFF PASS   30 passed; not applicable: antenna, rebuilt,
                                     levels, faults
``pwt_lane_eco3``     SIGNOFF PASS   30 passed; not applicable: antenna, rebuilt,
                                     levels, faults
``pwt_engine``        SIGNOFF PASS   30 passed; not applicable: frozen, antenna,
                                     rebuilt, faults
``pwt_engine_eco1``   SIGNOFF PASS   30 passed; not applicable: frozen, antenna,
                                     rebuilt, faults
``pwt_engine_eco2``   SIGNOFF PASS   31 passed; not applicable: antenna, rebuilt,
                                     faults
``pwt_engine_eco3``   SIGNOFF PASS   31 passed; not applicable: antenna, rebuilt,
                                     faults
===================== ============== ==============================================

The lines of each run's command, frozen check, DRC, record and verdict::

  signoff run signoff/pwt_lane.toml --out build/signoff/pwt_lane -j 5 --release
  PASS  drc          3 of 3 items passed, 1658 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS pwt_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  signoff run signoff/pwt_lane_eco3.toml --out build/signoff/pwt_lane_eco3 -j 5 --release
  PASS  frozen       17 of 17 items passed, 161 s
  PASS  drc          3 of 3 items passed, 1704 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS pwt_lane_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
  signoff run signoff/pwt_lane_eco1.toml --out build/signoff/pwt_lane_eco1 -j 5 --release
  PASS  frozen       5 of 5 items passed, 151 s
  PASS  drc          3 of 3 items passed, 1708 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS pwt_lane_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  signoff run signoff/pwt_engine_eco3.toml --out build/signoff/pwt_engine_eco3 -j 5 --release
  PASS  frozen       19 of 19 items passed, 224 s
  make[1]: *** [Makefile:418: signoff-run-pwt_engine_eco3] Killed
  signoff run signoff/pwt_engine.toml --out build/signoff/pwt_engine -j 5 --release
  PASS  drc          3 of 3 items passed, 3513 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS pwt_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  signoff run signoff/pwt_engine_eco1.toml --out build/signoff/pwt_engine_eco1 -j 5 --release
  PASS  drc          3 of 3 items passed, 3505 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS pwt_engine_eco1: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  signoff run signoff/pwt_engine_eco2.toml --out build/signoff/pwt_engine_eco2 -j 5 --release
  PASS  frozen       4 of 4 items passed, 179 s
  PASS  drc          3 of 3 items passed, 3213 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS pwt_engine_eco2: 31 passed; not applicable: antenna, rebuilt, faults
  signoff run signoff/pwt_engine_eco3.toml --out build/signoff/pwt_engine_eco3 -j 12 --release
  PASS  frozen       19 of 19 items passed, 207 s
  PASS  drc          3 of 3 items passed, 2002 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS pwt_engine_eco3: 31 passed; not applicable: antenna, rebuilt, faults

The eco3 runs kept every frozen item against eco2 (17 in the lane, 19 in
the engine: base layers, ports, pins, pin order, outline, clock tree and
every layer from V4 up in the lane and from V3 up in the engine) and their
goals of no cell added and none moved.

The project's own checks passed on the release's sign-off data of every
revision, with the figures that the README gives from the working runs.
``make checks`` (base): the scan shift through all 29 chains with 0
failures, the four-state reset run with 0 unknown outputs, flat timing in
``func`` at SS +31.2 ps of setup and +23.3 ps of hold and at FF +284.7 and
+5.6 ps, the clock table (engine registers up to 460.2 ps at SS, every
register of ``clk`` up to 489.6 ps, skew 27.1, 38.9 and 68.2 ps), the cell
mix (SLVT 1.2%, 2.8% and 1.4%), the M6 reservation (0 failures) and the
engine's drop with the lanes spread (0.79% and 0.93%). ``check-ir-bad``
failed the drop check on lanes at three times their power, as it should.
``make checks-eco1``, ``checks-eco2`` and ``checks-eco3``: the same, with
flat timing in ``func`` at SS +16.6 ps of setup, and every spare of the base
in place (``scripts/check_spares.py``, 0 failures). In eco3 the lane uses
five spares of island 8 and the engine none.

Figures against the working runs
--------------------------------

The sign-off reports of the release (``report.json`` of each run) were read
against those of the working runs of ``signoff-1.1-01`` (the third
``pwt_engine`` run for the base engine), figure by figure, with a few lines
of Python run by hand and not kept. Every figure is equal to the last
digit, except ``rtl_simulation_s``, the wall time of the RTL simulation
(19.4 to 29.4 s there, 17.4 to 28.8 s here). The figures that the README and
the integration notes give from the working runs therefore stand for the
release:

=================================== ======================= =======================
figure                              working runs            release-1.1
=================================== ======================= =======================
lane setup, SS / hold, FF           +31.4 / +5.65 ps        +31.4 / +5.65 ps
eco1 and eco3 lane setup / hold     +16.7 / +5.65 ps        +16.7 / +5.65 ps
engine setup, SS / hold, FF (base,  +81.6 / +5.89 ps        +81.6 / +5.89 ps
eco1, eco2, eco3)
lane cells, placed (base / eco1,    31,058 / 31,455         31,058 / 31,455
eco3)
engine cell area (base)             3,597.9 um2             3,597.9 um2
eco3 frozen figures (lane)          0 added, 0 moved,       0 added, 0 moved,
                                    15 nets rerouted        15 nets rerouted
=================================== ======================= =======================

The layouts are the same too. Each sign-off report lists a checksum of every
input it read. Against the working runs' reports, only the GDS files differ
(and, for the engines of eco1 and eco2, the lane run's report that the
levels check reads). The GDS files differ only in the dates that a GDS
stores in its library and structure headers: with those blanked, every
level's and revision's GDS is byte for byte that of the working runs' build.
The DEF, netlists, constraints, RTL and settings have the same checksums.

Hand-off
--------

``make handoff eco-handoff`` wrote twelve files for each level of each
revision (``base``, ``eco1``, ``eco2``, ``eco3``), and every delivered SDC
passed ``scripts/check_sdc_standalone.py`` (2 files, 0 failures, eight
times). Each revision's ``MANIFEST.txt`` names commit ``61a623e``, with no
uncommitted change, and the sign-off run that gave the parasitics, each with
verdict PASS. Copies of the four manifests, with each file's checksum, are
in ``runs/release-1.1/``. Before that, the failed hand-off on ``e9398b6``
had written the base revision's views and stopped before eco1; the second
run wrote every revision anew.

Differences from release 1.0
----------------------------

- Both levels carry spare islands (lane 18 islands of 16 cells, engine 16)
  and revision IDs from tie-cell pairs; eco1 and eco2 were rebuilt on that
  base with versions 2, and eco3 reads version 3 at both levels.
- Hold at FF: lane +5.65 ps (+2.7 ps in 1.0), engine +5.89 ps (+7.1 ps).
- Setup at SS: lane +31.4 ps (+38.0 ps), engine +81.6 ps (+105.6 ps).
- Seven configurations, against five: ``pwt_lane_eco3`` and
  ``pwt_engine_eco3`` are new, with frozen checks against eco2 that keep
  every layer from V4 (lane) and V3 (engine) upward.
- The engine's unit tests and smoke test now run in ``make ci``.
- The sign-offs ran side by side, and one had to run again after the
  out-of-memory kill above.
- The hand-off needed the make-rule fix of ``61a623e`` above.

What this release does not cover
--------------------------------

The open points in the README (*Known weaknesses*) stand: the DRC deck's
share of windows (348 of 1,740 in the engine and 50 of 247 in the lane in
each run, drawn by the command), no frozen check for the eco1 engine, the
unbuffered ``clk`` wire over a lane, the lane's hold 0.65 ps over the 5 ps
that a metal-only change needs, the engine's port registers in the channels
up to 140 um from an island, the one cell that the sign-off counts as
removed in eco3, and the floorplan scripts' truncating "up" rounding.
