views-01: timing views from the sign-off's extraction
=====================================================

Until this run every Liberty view of both levels was written from the layout
tool's own extraction of the routed level (``final.spef``), one set for all
corners, while the hand-off delivered the sign-off's SPEF of each corner
beside it, and each engine's sign-off timed its lanes through lane views of
the same kind. The engine's earlier records already measured that
extraction reading ``clk`` 4.7 to 8.2 ps early (``engine-09``) and hold 3.4
to 14.5 ps optimistic at FF (``signoff-1.1-01``, ``engine-1g2-04``).

Now ``signoff_views.mk`` writes each configuration's views from the
parasitics that its own whole sign-off run extracted at each corner
(``build/signoff/NAME/parasitics/SS.spef``, ``TT`` and ``FF``), one corner
a session and from the functional constraints without the input driver, as
before. The engine's views are written with the lane's views of this kind
inside, each engine's sign-off configuration names them for its lanes, and
``make signoff`` makes a lane's views right after its run and before its
engine's. The hand-off copies them (``flow/handoff.py --libs``), and its
manifest says which extraction they carry. The layouts of the engine still
read the lane views from the layout tool's extraction, so no layout changed.

Each session reports the drivers that got no parasitics, and
``flow/annotation.py`` fails the view if any of them drives a load. In every
view of this run they are the spare gates' outputs, the unused tie of each
version bit and inputs that the level does not read (243 in the lane, 216 in
the engine). ``make check-annotation-bad`` shows the check failing on a log
with a partly annotated driver and on one with a loaded register output
among them.

How far the two extractions' views differ
-----------------------------------------

For each timing table of a view, the table of the same pin, arc and kind in
the other view was compared entry by entry, and the largest difference over
all entries of each kind is given (the sign-off's view less the layout
tool's, base revision). The comparison was a short script run once outside
the project, not kept. Entries at the ends of the load and slew axes make
the clock-to-output figures larger than the change at any real load.

================================= ============ ============ ============ ============
table kind                        lane, SS     lane, FF     engine, SS   engine, FF
================================= ============ ============ ============ ============
clock tree path, max (``clk``)    +1.4 ps      +1.7 ps      +8.6 ps      +9.4 ps
clock tree path, min (``clk``)    +0.6 ps      +0.2 ps      +2.9 ps      +3.6 ps
hold constraint at an input       +3.1 ps      +1.8 ps      +17.5 ps     +11.1 ps
setup constraint at an input      -3.3 ps      -1.8 ps      -17.8 ps     -11.0 ps
clock to output                   +20.8 /      +11.5 /      +35.8 /      +116.7 /
                                  -32.0 ps     +14.2 ps     +40.9 ps     +23.4 ps
================================= ============ ============ ============ ============

So the old engine views asked a chip for up to 11 ps less hold at the
engine's inputs at FF than the signed-off parasitics need, which is more than
the 8 ps of hold uncertainty. The largest differences at the engine's inputs
are on ``scan_in`` pins, whose functional budget is the token 100 ps.

The engine's sign-off, with the lanes timed through the new views, on the
same layouts as release 1.1:

======================== =================== ===================
``pwt_engine``           release 1.1         this run
======================== =================== ===================
setup at SS              +81.6 ps            +81.6 ps
hold at FF               +5.89 ps            +5.86 ps
verdict                  SIGNOFF PASS        SIGNOFF PASS, 29
======================== =================== ===================

The worst hold path is still a lane's output into the merge's FIFO, so the
lane views' 0.2 to 1.7 ps of later clock at FF barely moves it. ``make
checks`` on the same data gave the same flat timing as release 1.1 (func SS
+31.2 / +23.3 ps, FF +284.7 / +5.6 ps). The sign-off figures of every
configuration are in ``signoff-eco4-01.rst``.

Not done: the 1.2 GHz grade's views and sign-off were not made again in this
run, so its engine configuration now names views that its last sign-off
(``signoff-1g2-01``) did not use.
