drc-draws-01: further DRC windows on the release's layouts
==========================================================

The sign-off's DRC deck runs on a draw of windows: 348 of the engine's 1,740
and 50 of the lane's 247 in every whole run, and ``--seed`` draws others.
After release 1.0, in its clone (commit ``51805c5``, the release's build
folder), the deck was run again on the same layouts with other seeds, each
as ``signoff run CONFIG --only drc --seed N --out build/signoff-drc/NAME-sN``
(verdict SIGNOFF PARTIAL, since only ``drc`` runs). The lane's draws ran at 4
threads beside the engine's at 8, after the release had ended.

=================== ===== ========== ======== ========= =========== =============
configuration       seed  ended      time     ``drc``   violations  stock markers
                                                        judged      not judged
=================== ===== ========== ======== ========= =========== =============
``pwt_lane``        1     04:34:14   9 min    PASS      0           18,318
``pwt_lane``        2     04:43:00   9 min    PASS      0           18,884
``pwt_lane``        3     04:52:15   9 min    PASS      0           18,613
``pwt_lane``        4     05:01:02   9 min    PASS      0           19,004
``pwt_lane``        5     05:10:13   9 min    PASS      0           17,857
``pwt_lane``        6     05:19:50   10 min   PASS      0           18,932
``pwt_lane_eco1``   1     05:29:58   10 min   PASS      0           18,496
``pwt_lane_eco1``   2     05:39:51   10 min   PASS      0           19,067
``pwt_engine``      1     04:54:11   29 min   PASS      0           796,056
``pwt_engine``      2     05:24:42   30 min   PASS      0           797,006
``pwt_engine``      3     05:54:23   30 min   PASS      0           788,068
``pwt_engine``      4     06:22:46   28 min   PASS      0           791,699
=================== ===== ========== ======== ========= =========== =============

Times are UTC on 2026-12-24. The stock markers lie in the rules that the
deck names as broken by stock blocks too, and it judges none of them, as in
the whole runs.

Windows covered
---------------

Draws overlap, so the windows were counted by hand: each draw leaves one
GDS file a window in its ``drc`` folder, and two files with the same content
(the dates in the GDS headers left out) were taken as the same window. This
count was made with a few lines of Python and is not kept as a check.

============================== ============== ================== ==============
draws                          ``pwt_lane``   ``pwt_lane_eco1``  ``pwt_engine``
                               of 247         of 247             of 1,740
============================== ============== ================== ==============
whole run alone                50             50                 348
and seed 1                     80             79                 539
and seeds 1, 2                 100            100                711
and seeds 1 to 3               112            --                 842
and seeds 1 to 4               119            --                 943
and seeds 1 to 5               129            --                 --
and seeds 1 to 6               138            --                 --
============================== ============== ================== ==============

The whole run is the release's (``build/signoff/NAME``). Every window drawn
passed. With the draws above, the deck has been run on 943 of 1,740 (54%) of the
engine's windows and 138 of the lane's 247 (56%); each new draw adds fewer
windows that no earlier draw had. The engine's windows also hold the six
lanes' geometry at their places in the engine, which the count of the lane's
own windows leaves out. No window of the eco1 or eco2 engine was drawn beyond
their whole runs; they differ from the base engine in the eco1 lanes, and
eco2 in two more cells.
The rest of each die, 797 windows of the engine and 109 of the lane,
has not been run through the deck.
