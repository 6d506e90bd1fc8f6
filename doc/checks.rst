Project checks
==============

The engine is built from six copies of the hardened lane around the engine
level, and each level is signed off on its own by the sign-off command. A few
things fall between the levels or outside the command, and short scripts of
our own hold them: a scan shift through every chain, a four-state simulation
of the reset, flat timing of the engine with its lanes, the clock latency and
skew, the cell mix and utilization, the routed M6 against the lane's
reserved tracks, and the engine's static drop with the lanes' power drawn
along their straps, which stands in for a sign-off item. The floorplan and scan targets of the placed levels
(utilization band, keep-outs, pin sides, macro orientation, chains, routing
layers and the reserved tracks' obstructions) are held by
``scripts/check_floorplan.py``, which belongs to the layout flow. It also
counts the spare islands (each must hold the island's 16 cells), the spare
share (0.7% to 1.5% of the cells), the distance from every logic cell to its
nearest island (at most 30 um, the engine's channels reported apart) and
the 16 revision-ID ties in eight side-by-side pairs of a high and a low cell.
``scripts/check_spares.py`` compares a revision's final layout with the
base: every spare and revision-ID tie must still be there with its cell,
place and orientation, and the spares in use are listed. ``make
check-spares-bad`` runs both on a copy of a placed lane without one spare
and one tie and must see both fail for those reasons.

Every script prints one ``FAIL`` line per failure and a closing summary line,
and exits 1 on any failure. A script that cannot do its work fails as well: a
missing tool, file or report section, a line that it cannot read, a crash or a
time-out is never taken as a pass. The simulator and the timing tool are
reached through ``CHECK_SIM`` and ``CHECK_PNR``, which ``tools/checks.mk``
sets, and no script runs more than four threads.

Inputs
------

The checks read the final netlist and parasitics of each level from a whole
sign-off run of that level. Before the levels are routed, the same checks run
on the placed databases, with parasitics estimated from the placement and the
clocks ideal (``CHECK_STAGE=placed``). Their figures are then estimates.

=============== ============================================= ==============================================
input           final (default)                               placed (``CHECK_STAGE=placed``)
=============== ============================================= ==============================================
netlist         ``build/signoff/LEVEL/layout/final.v``        ``build/checks/LEVEL/place.v``
parasitics      ``build/signoff/LEVEL/parasitics/SS.spef``,   ``build/checks/LEVEL/place.spef``, one for
                ``FF.spef``                                   both corners
layout          ``build/signoff/LEVEL/layout/final.def``      ``build/LEVEL/place.def``
clocks          propagated through the tree                   ideal
=============== ============================================= ==============================================

``make check-placed`` writes the placed netlists and estimated parasitics with
``scripts/estimate_parasitics.tcl``.

Speed grades
------------

The 1.2 GHz grade is the base RTL in the same outlines with ``clk`` at 833 ps
instead of 909 ps, its engine changed in metal by late change 4, and the
checks are the same for both grades. The period of
``clk`` is an input of every check that depends on it (``--period``, in ps),
which the make files take from ``CLK_PERIOD_PS``. Those checks also read the
grade's functional constraints and limits. The shift constraints are shared.
Each of them reads the period of ``clk`` back from every constraint and limits
file it is given and fails if it differs from ``--period``, so a grade is never
judged against the other grade's files.

================ ============================================= ==============================================
input            1.1 GHz (``make checks``)                     1.2 GHz (``make checks-1g2``)
================ ============================================= ==============================================
period of clk    909 ps                                        833 ps
sign-off runs    ``build/signoff/pwt_lane``, ``pwt_engine``    ``build/signoff/pwt_lane_1g2``,
                                                               ``pwt_engine_1g2``
constraints      ``constraints/pwt_lane.func.sdc``,            ``constraints/pwt_lane_1g2.func.sdc``,
                 ``pwt_engine.func.sdc``                       ``pwt_engine_1g2.func.sdc``
limits           ``signoff/pwt_lane.limits.toml``,             ``signoff/pwt_lane_1g2.limits.toml``,
                 ``pwt_engine.limits.toml``                    ``pwt_engine_1g2.limits.toml``
bump points      ``signoff/pwt_engine.common.toml``            ``signoff/pwt_engine_1g2.toml``
                 (``IR_CONFIG``)                               (``IR_CONFIG_1G2``)
results          ``build/checks``                              ``build/checks-1g2``
================ ============================================= ==============================================

``make checks-1g2`` runs ``make checks`` with ``GRADE=1g2`` and these inputs,
then ``make check-floorplan-spares`` on the grade's layouts. That target holds
both placed levels to the floorplan and scan targets, with the grade's
settings read over the base's (``--settings`` twice), and checks with
``scripts/check_spares.py`` that every spare and revision-ID tie of the
placement is still there, with its cell, place and orientation, in the final
layout. The engine's drop check and abstract are those of the engine that
the grade delivers, the one with late change 4 (``build/eco/1g2/pwt_engine``).
Without the grade's layouts every check fails on its missing inputs.

Scan shift
----------

``scripts/scan_shift.py`` traces every chain of a gate netlist from
``scan_in[i]`` to ``scan_out[i]`` through the scan flops' ``SI`` and ``QN``
pins, the buffers and inverters between them and, at the engine, through the
lanes. The kit's scan flops have only an inverting output, so every flop and
inverter on the way flips the data. The trace gives each chain's length and
polarity. At the engine, chain ``4i + c`` must run through chain ``c`` of lane
``i`` in ``lane_id`` order, and chains 24 to 28 through no lane.

The script then writes a testbench under its build folder and simulates the
netlist in four states from an unknown start, with ``scan_en`` and
``test_mode`` high, both resets released and both clocks at the shift rate.
Each chain gets its own random pattern for as many cycles as the longest
chain holds flops, plus 64: zeros with bursts of one to four ones, about one
every 25 cycles. Every flop then sees both values, while the logic behind the
flops stays quiet, which keeps the engine's simulation short. From the cycle
after a chain is full, each ``scan_out`` bit must be known and equal to the
bit sent as many cycles earlier as the chain has flops, inverted where the
trace says so. When a chain fails, the script also looks for the length and
polarity that the output does fit, which usually points at the broken place.

::

    make check-scan

On the placed netlists both levels together took under two minutes, in one
simulator thread. An earlier lane netlist took 18 minutes and 11 GB at the
engine, and four simulator threads ran several times slower than one. The kit's cell models have no delay, so the
generated cell models give flop outputs 10 ps. Otherwise a flop behind more
clock buffers than its neighbour could take the neighbour's new value in the
same step.

The check does not test capture (``scan_en`` low for a cycle), the chain
order against a test program, or shift timing, which flat timing and sign-off
cover in mode ``shift``.

Reset
-----

``scripts/reset_xcheck.py`` runs ``tb/pwt_reset_xcheck_tb.sv`` on the
engine's final netlist with the lanes' final netlist inside it, in four
states from an unknown start. Both resets are asserted from time zero for
60 ns (at least 5 ``ring_clk`` and 32 ``clk`` cycles) and released off the
clock edges. The inputs are idle, the receiver is up and returns its 16
credits once ``le_tx_up`` rises, and the run lasts 300 core cycles after the
release.

These outputs must never be unknown from the edge given on:

================================================ ========================
output                                           known from
================================================ ========================
``mp_ready``, ``le_valid``, ``le_tx_up``         third ``clk`` edge
``ring_out_valid``                               third ``ring_clk`` edge
each lane's ``bc_credit``, ``lc_valid``,         sixteenth ``clk`` edge
``cfg_ready``
================================================ ========================

The lanes get the core reset through the engine's reset pipeline and their own
pin register, about 6 cycles, hence the later start. Data outputs and the
flags that these outputs qualify (``le_first``, ``cfg_error``) may stay
unknown. The check asks only that the outputs are known, not that their values
are right, which the testbench checks. With ``--rtl`` the same testbench runs
on the RTL of ``designs/pwt_engine.json``.

::

    make check-reset

Flat timing
-----------

``scripts/flat_timing.py timing`` times the engine flat, with every lane as
its netlist in place of its timing view. Each session of
``scripts/flat_timing.tcl`` reads the corner's libraries, both netlists, the
mode's engine constraints, the engine's parasitics and one parasitics file per
lane instance (``read_spef -path``). It runs once for each mode (``func``,
``shift``, from ``--engine-func-sdc`` and ``--engine-shift-sdc``) at each corner (slow: SS libraries and ``SS.spef``, fast: FF and
``FF.spef``). The parasitics are read first, so that the constraints see the
extracted clock tree. With a clock tree, the constraints are read with
``clock_tree_built`` set and the clocks propagated.

The engine's port budgets count from the clock's mean arrival at the engine's
own registers, as at the engine's sign-off, where the lanes are blocks and no
sinks of the tree. Flat, the lanes' registers would join that mean and move
it. So each session reads the constraints once for their clocks, finds the
engine's own register (memories and clock gates left out) whose arrival,
midway between early and late, lies nearest to the mean of the engine's own
registers, and reads the constraints again with that register as the
reference of every port budget. The table names it for each session. In the
first version the mean took in the lanes too, and on ``engine-07`` the fast
corner then showed a hold miss of 17.0 ps from ``le_credit`` and ``mp_valid``
into the engine's registers, since the reference register lay 70 ps earlier in
the tree than the engine's own mean.

A functional session whose constraints give ``clk`` another period than
``--period`` stops the check. A session fails on negative setup or hold
slack, an unconstrained endpoint, or a driver with a load whose net has no
parasitics or only part of them (tie cells aside). The table gives the worst slack and total negative slack of each
side and the worst slack of paths through the lanes' pins, which the levels'
own sign-off runs only see through budgets.

::

    make check-flat-timing

Reports of each session are kept in ``build/checks/flat_timing/MODE_CORNER/``
(``setup_paths.txt``, ``hold_paths.txt``, the end points, and the unannotated
and unconstrained lists). The check does not judge slew, capacitance, pulse
width or the typical corner, which sign-off covers at each level.

Clock latency and skew
----------------------

``scripts/flat_timing.py clocks`` sources ``scripts/clock_report.tcl`` in the
lane alone (its own constraints, ``--lane-func-sdc``) and in the flat engine (``func``), at both
corners. At every register clock pin it takes the late arrival of the rising
edge, without memories and clock gates, which are no sinks of the tree. (The
memories' Liberty marks them as memories, not as macros. The first version
read only the macro property and so counted the memories' clock pins, and the
lane's skew read 54.8 ps where its registers span 26.8 ps.) The pins are
grouped by level: the lane alone, the engine's own registers, each
lane instance in the engine, and all registers of the engine together, which
is the skew across the hierarchy.

The skew of a group is its latest latency minus its earliest. The limits are
our own, in shares of the clock's period, since the specification gives none.
A long tree costs OCV on every path whose launch and capture branches part
near the root, so the latency is bounded too.

============================================ ============= ===============
registers                                    skew          latest latency
============================================ ============= ===============
the lane alone                               5%            30%
the engine's own, and each lane in the       5%            60%
engine
all registers of the engine, lanes included  10%           60%
============================================ ============= ===============

The period of ``clk`` is ``--period``, and that of ``ring_clk`` is read from
the constraints (10 ns in both grades). For ``clk`` the limits come to:

=================================== ========== ==========
limit                               909 ps     833 ps
=================================== ========== ==========
skew within a level (5%)            45.5 ps    41.7 ps
skew across the hierarchy (10%)     90.9 ps    83.3 ps
latency of the lane alone (30%)     272.7 ps   249.9 ps
latency in the engine (60%)         545.4 ps   499.8 ps
=================================== ========== ==========

The script prints the limits it applied below its table. A register whose
clock pin sits on a clock port's own net has no tree and fails the check.
Before the clock tree is built the clocks are ideal, so the check fails with
that reason and its figures mean nothing.

::

    make check-clocks

``clock_skew.txt`` and ``clock_latency.txt`` beside each session hold the
timer's own skew (between registers that share a path, with OCV and pessimism
removal) and latency reports for reference.

Cell mix and utilization
------------------------

``scripts/cell_mix.py`` counts the logic cells of each level's layout, taps,
fillers, decaps and macros left out, and their areas from the LEF files. The
flat figures count each lane six times in place of its footprint.

=============================== ==============================================
figure                          limit
=============================== ==============================================
SLVT share of logic cells       at most 32% in the lane, the engine level and
                                the engine flat
starting utilization of the     46%, within 1 point: cells and macros of the
lane                            floorplan over the core, taps left out
utilization                     reported for each level and flat; fails only
                                above 100%
=============================== ==============================================

The core is the bounding box of the rows. The floorplan sets the lane's outline
from its scan-swapped cells, so its starting figure is read from the
floorplan's DEF.

::

    make check-cell-mix

M6 reservation
--------------

``scripts/m6_reservation.py`` reads the routed DEF of the lane and of the
engine and finds every shape on M6: signal and supply wires, the M6 metal of
vias, and patches. In the lane, the reserved groups are the first 30 tracks of
every 90 (y = 5.76 p to 5.76 p + 1.888 um from the lane's origin), and no
shape may reach into one anywhere across the die. In the engine, each lane's
groups are placed as the lane stands (unmirrored or mirrored about the x axis),
the groups of all six lanes must fall on one 5.76 um grid, and no engine shape
may reach into a row's groups anywhere across the engine's width, channels
and edge strips included. With ``--lane-lef`` the lane's abstract must have the
size of the lane's layout. With ``--engine-lef`` no M6 obstruction of the
engine's abstract may reach into a group, since the groups are the chip's
(``make check-m6`` gives each revision's own abstract).

::

    make check-m6

The check reads only the DEF, so it trusts that the routing obstructions and
the abstract's M6 blockages are those of the layout. Whether the reserved
tracks are free of the lane's supply straps before routing is part of the
floorplan check.

Engine drop with the lanes spread
---------------------------------

Sign-off's drop analysis draws each lane's power at one node at the lane's
centre, where the lane draws it along its 44 M6 supply straps (22 of each
rail), so its figure at the engine level peaks at those six nodes.
``scripts/ir_spread.py`` stands beside it. It feeds
the engine's routed grid at the bump points of the engine's sign-off
configuration and draws each lane's power, the lane's own sign-off figure,
through taps every 1.35 um along the lane's M6 supply straps:

* the memories' share through the taps over each memory, split between the
  memories as the specification's IR figures (3.0, 2.0 and 1.2 mW) are;
* the rest evenly through the taps over no memory.

The engine's own cells draw what the timer computes for them at the typical
corner with its default activity, which is more than sign-off's workload
gives them. Layer resistances are the platform's RC figures at each layer's
minimum width, in ohms a square (M1 1.27 to M7 0.40); M8 and M9, which the
platform leaves without one, take M7's. The limit is the engine's share of
the static drop, 2.0% a rail. The constraints (``--sdc``) and the limits of
both levels are the grade's, and the check fails if any of them gives ``clk``
another period than ``--period``. The timer's default activity follows the
clock, so the engine's own cells draw more at 833 ps than at 909 ps. The
lane's power comes from a whole sign-off run of the lane whose power check
passed. Its verdict may be OPEN, as the 1.2 GHz grade's lane is on its
pending items (a note then says so), but not FAIL or PARTIAL
(``tests/cases/bad_lane_report``, in ``make check-bad-1g2``). The check fails
if the taps do not draw six lanes' power to within 0.1%, or if either
analysis gives no figure.

::

    make check-ir

The lane's own share is judged by the lane's sign-off, fed at its M6 straps,
so the two figures add at a lane's cells as the specification shares them.

Failing inputs
--------------

Each script fails on a small input under ``tests/cases/``. The commands below
need no make and run from the repository root. ``make check-bad`` runs them
all and checks that each one fails for the reason planted.

=============================== ============================================ ==========================================
case                            fault                                        expected failure
=============================== ============================================ ==========================================
``bad_scan/chains.v``           chain 1's middle flop has its scan enable    ``FAIL chain 1: scan_out[1] wrong from
                                tied low, which its wiring does not show     cycle 3``
``bad_reset/``                  ``le_valid`` comes from a flop that holds    ``FAIL le_valid unknown at 357 edges``
                                its own output, with no reset
``bad_flat/``, ``timing``       a buffer chain on long wires in each lane,   ``FAIL func_slow: setup slack -1069.0 ps``
                                fed by an engine register
``bad_flat/``, ``clocks``       every register hangs on the clock port's     ``FAIL lane_slow: registers clocked
                                own net                                      straight from a clock port``
``bad_cell_mix/pwt_lane.def``   three of four logic cells are SLVT           ``FAIL pwt_lane: SLVT is 75.0% of cells``
``bad_m6/pwt_lane.def``         a signal wire on M6 in the lowest reserved   ``FAIL pwt_lane: wire of crossing``
                                group
``bad_m6/pwt_engine.lef``       an engine abstract that blocks M6 over its   ``FAIL pwt_engine: the abstract blocks
                                whole outline (``bad_m6/pwt_engine.def``     M6 in the reserved group``
                                places the six lanes)
``bad_size/``                   a cell whose name matches no category of     ``FAIL cells that match no rule (1):
                                the engine's size breakdown                  extra_buffer_1``
``bad_sdc/``                    hand-off constraints that source a file,     one line for each of the eight faults
                                call the sign-off's procedures, give a       (``make check-sdc-bad``)
                                budget without a number, or lack a clock
``make check-ir-bad``           the engine's layout with lanes that draw     ``FAIL VDD: drop``
                                three times their power
``bad_period/``, ``clocks``     a lane whose registers see the clock         ``FAIL lane_slow: clk latency up to
                                262.4 ps after its pin at SS, inside 30%     262.4 ps over lane alone, above 30% of
                                of 909 ps and outside 30% of 833 ps          833 ps``, and no failure at 909 ps
``bad_period/``, ``timing``     a register path in each lane with 50.4 ps    ``FAIL func_slow: setup slack -25.6 ps``,
                                of setup slack at 909 ps                     and no slack failure at 909 ps
``bad_period/``, ``clocks``     the lane's constraints of 909 ps with        ``FAIL flat_timing cannot run: lane_slow:
                                ``--period 833``                             constraints/pwt_lane.func.sdc gives clk
                                                                             a period of 909 ps``
``scripts/ir_spread.py``        the lane's limits of 909 ps with             ``FAIL signoff/pwt_lane.limits.toml gives
                                ``--period 833``                             clk a period of 909 ps``
``make check-ir-bad-1g2``       the engine's layout with its constraints of  ``FAIL constraints/pwt_engine.func.sdc
                                909 ps and the limits of 833 ps              gives clk a period of 909 ps``
``make check-annotation-bad``   the lane's slow-corner view log with two     ``FAIL annotation: 2 drivers ... are
                                drivers partly without parasitics, and with  partly without parasitics`` and ``FAIL
                                a loaded register output among the drivers   annotation: 1 drivers without
                                without them                                 parasitics have loads``
=============================== ============================================ ==========================================

The drop check needs the engine's layout, so ``make check-ir-bad`` runs apart
from ``make check-bad`` and not in continuous integration. The same holds for
``make check-ir-bad-1g2``, and for ``make check-annotation-bad``, which needs
the lane's views from its sign-off run. ``flow/annotation.py`` guards the
writing of every timing view from the sign-off's extraction: a driver of
the level that the extraction gives no parasitics may stand only on a net
without a load.

The cases that depend on the period run in ``make check-bad-1g2``, which is
part of continuous integration. The ``bad_period`` case must pass the clock
check and show no slack failure at 909 ps with the 1.1 GHz constraints, and
fail both at 833 ps with the 1.2 GHz constraints, so each check is seen to
take its limit from the period it is given. Its lane's tree is six buffers,
and the engine's own registers sit behind a tree of the same length, so that
the skew stays well inside every limit. Its netlists and parasitics are
written by ``tests/cases/bad_period/make_case.py``. The drop check reads the limits before
anything else, so its case needs no layout and gives ``none`` for the other
files.

The reduced engines of ``bad_flat`` and ``bad_period`` leave most of their
inputs unread, so flat timing also reports them as unconstrained endpoints.

::

    CHECK_SIM=tools/sim.sh python3 scripts/scan_shift.py \
      --netlist tests/cases/bad_scan/chains.v --out build/checks/bad_scan

    CHECK_SIM=tools/sim.sh python3 scripts/reset_xcheck.py --out build/checks/bad_reset \
      --netlist tests/cases/bad_reset/pwt_engine.v --netlist tests/cases/bad_reset/pwt_lane.v

    LIB=$FLOW_HOME/platforms/asap7/lib/NLDM
    CHECK_PNR=tools/pnr.sh python3 scripts/flat_timing.py timing --out build/checks/bad_flat \
      --top-netlist tests/cases/bad_flat/pwt_engine.v --block-netlist tests/cases/bad_flat/pwt_lane.v \
      --top-spef tests/cases/bad_flat/pwt_engine.spef --block-spef tests/cases/bad_flat/pwt_lane.spef \
      --slow-libs "$LIB/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
                   $LIB/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $LIB/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" \
      --fast-libs "$LIB/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz \
                   $LIB/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz $LIB/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib" \
      --period 909 --engine-func-sdc constraints/pwt_engine.func.sdc \
      --engine-shift-sdc constraints/pwt_engine.shift.sdc --lane-func-sdc constraints/pwt_lane.func.sdc

    python3 scripts/cell_mix.py --lane-def tests/cases/bad_cell_mix/pwt_lane.def

    python3 scripts/m6_reservation.py --lane-def tests/cases/bad_m6/pwt_lane.def

    python3 scripts/m6_reservation.py --lane-def tests/cases/bad_m6/pwt_lane.def \
      --engine-def tests/cases/bad_m6/pwt_engine.def --engine-lef tests/cases/bad_m6/pwt_engine.lef

    python3 scripts/engine_size.py --synth tests/cases/bad_size/synth.v --def tests/cases/bad_size/final.def

    python3 scripts/check_sdc_standalone.py tests/cases/bad_sdc/sourced.sdc tests/cases/bad_sdc/no_clock.sdc

The clock check runs with ``clocks`` in place of ``timing`` and the same
arguments (``--out build/checks/bad_clocks``). The ``bad_period`` case takes
the same arguments with its own netlists and parasitics, and at 833 ps
``--period 833`` with ``constraints/pwt_engine_1g2.func.sdc`` and
``constraints/pwt_lane_1g2.func.sdc``.
