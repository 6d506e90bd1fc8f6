signoff-lane-eco1-01: the rounding revision of the lane signs off
=================================================================

``signoff run signoff/pwt_lane_eco1.toml --record`` on the lane of
``eco1-01``, 28 minutes on 8 threads, at commit ``4356ec3`` (the files that
it reads are the same at ``608d026``, where the run ended). The verdict was
SIGNOFF PASS, with 29 checks passed.

::

  PASS  frozen       5 of 5 items passed, 212 s
  PASS  slack        36 of 36 items passed, 185 s
  PASS  mutants      2 of 2 items passed, 1694 s
  SIGNOFF PASS pwt_lane_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found no change of ports, pins, pin order, outline or clock
tree against ``lane-08``. The change added 300 cells, removed 5, resized 5
and moved 51, against the goal of at most 305 moved cells (1% of the frozen
lane), and 652 nets were routed again.

============================ ================ =====================
figure                       signoff-lane-04  signoff-lane-eco1-01
============================ ================ =====================
layout                       lane-08          eco1-01
setup slack, SS              +38.0 ps         +21.2 ps
hold slack, FF               +2.7 ps          +2.7 ps
clock latency (mean)         191 ps           191 ps
clock skew                   24.8 ps          24.8 ps
static IR drop, VSS          0.94%            0.94%
power                        89.1 mW          89.1 mW
placed cells                 30,598           30,893
cell area                    5,141 um2        5,171 um2
lines / branches covered     99.0% / 99.0%    98.8% / 98.7%
mutants caught, all          27 of 30         26 of 30
mutants caught, control      18 of 20         18 of 20
============================ ================ =====================

The setup slack fell by 17 ps. The worst path now runs from the shift
register of the conversion multiplier into the narrowing register
(``u_cmac.sum_shift[1]`` to ``u_cmac.u_narrow.out[15]``), through the shifter
and the new 16-bit increment.

Of the six mutants that survived, five are the kinds that the base draw left
and ``doc/verification.rst`` explains (the slot flag taken a second time in
the last row, factor table 0 always enabled, a forwarded accumulator sum, the
row counter's reset and the translator's busy term). The sixth is in the new
logic: ``at_top`` of the imaginary part held at 0, so a value that shifts to
exactly +32767 and rounds up wraps to -32768 instead of saturating. No case
reached that value, and the branch that rounds -32769 up to -32768 was not
covered either (``pwt_narrow_round.sv`` lines 35 and 36). The revisions'
``directed`` run has since gained a phase that reaches both and catches the
mutant (``doc/verification.rst``, Late changes). This run predates it.

With those phases, a run of the bench, coverage and mutants alone
(``--only lock,design,bench,coverage,mutants``, commit ``cb33afd``, output
``build/so-eco1-lane-mutants``) drew the same mutants. It caught 27 of 30,
the rounding's survivor among them, and 18 of 20 in control logic. Lines and
branches rose to 99.0% each, with both lines of the rounding covered. The
whole sign-off of the lane was not run again, since its layout is unchanged.

Not checked by this run: antennas (the kit has none), DRC outside the 50
windows drawn, and the engine around this lane (``signoff-engine-eco1-01``).
