signoff-engine-04: the engine on the denser M8 and M9 mesh
==========================================================

``signoff run signoff/pwt_engine.toml --record`` on ``engine-07``, with the
lane of ``signoff-lane-04``, in 62 minutes on 8 threads, at commit
``fa46e8d``. The verdict was SIGNOFF OPEN: 28 checks passed, DRC on the
6 um M8 and M9 mesh among them, and the static drop stayed on the pending
list with its ``tool:`` row.

::

  OPEN  ir   fail drop/VDD: 2.5564 % (at most 2), 17.9 mV at u_lane_zneg (498.14, 61.683)
             fail drop/VSS: 2.423 % (at most 2), 17 mV at u_lane_yneg (300.716, 63.498)
  PASS  drc  3 of 3 items passed
             note: the deck ran on 348 of the die's 1740 windows; --seed draws others
  SIGNOFF OPEN pwt_engine (not signed off): 28 passed; open: ir

The drop is still worst at the node where the analysis draws a lane's power,
but the centred bump array and the denser mesh took it from 4.95% to 2.56%.
The project's own check, which draws the lanes' power along their straps,
read 0.97% and 1.42% on the same layout. ``engine-08`` then ran M7 at half
the pitch over the lanes, where no engine signal uses M7, and a run of the
power and drop checks alone on it (``--only power,ir``) read 1.86%, within
the engine's 2.0%. The ``tool:`` row was removed, and ``engine-08`` went to a
whole run of its own (``signoff-engine-05``, stopped when ``engine-09``
replaced the layout).

================================ ================== ==================
figure                           signoff-engine-03  signoff-engine-04
================================ ================== ==================
setup slack, slow                +12.7 ps           +29.9 ps
hold slack, fast                 +6.3 ps            +7.6 ps
clock latency (mean)             507 ps             513 ps
port register skew               16.2 ps            13.7 ps
clock slew, typical              23.8 ps            23.5 ps
static IR drop, VDD              4.95%              2.56%
static IR drop, VSS              4.01%              2.42%
power                            536 mW             536 mW
cells, all levels                179,347            179,347
================================ ================== ==================

The project's own checks on this layout (``make checks``): scan shift of all
29 chains, the four-state reset run and the M6 reservation passed. Flat
timing first failed hold at the fast corner by 17.0 ps on ``le_credit`` and
``mp_valid``, because it counted the port budgets from the mean of every
register, the lanes' included; counted from the engine's own registers, as at
sign-off, it passed (``doc/checks.rst``). The clock check failed on the
engine's latency, 554.3 ps against the project's own 545 ps.
