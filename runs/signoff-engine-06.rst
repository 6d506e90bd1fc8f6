signoff-engine-06: the engine signed off
========================================

``signoff run signoff/pwt_engine.toml --record`` on ``engine-09``, with the
lane of ``signoff-lane-04``, on 8 threads, at commit ``0f98bc1``. The verdict
was SIGNOFF PASS: 29 checks passed, and frozen, antenna, rebuilt, faults and
record had nothing to judge (the kit has no antenna rules, and this run wrote
the record).

::

  PASS  slack   setup/func/SS 0.027202 ns, u_merge.u_column1.g_lane[1].u_fifo.read_pointer[0] to u_merge.u_column1.out_sum[106]
                hold/func/FF 0.010293 ns, ring_in_data[28] to u_ring_side.stage_data[28]
  PASS  ir      drop/VDD: 1.86 % (at most 2), 13 mV at u_lane_zneg (498.14, 61.683)
                drop/VSS: 1.5383 % (at most 2), 10.8 mV at u_lane_xneg (103.292, 63.498)
  PASS  drc     note: the deck ran on 348 of the die's 1740 windows; --seed draws others
  SIGNOFF PASS pwt_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

================================ ================== ==================
figure                           signoff-engine-04  signoff-engine-06
================================ ================== ==================
layout                           engine-07          engine-09
setup slack, slow                +29.9 ps           +27.2 ps
hold slack, fast                 +7.6 ps            +10.3 ps
clock latency (mean)             513 ps             505 ps
port register skew               13.7 ps            10.9 ps
clock slew, typical              23.5 ps            23.2 ps
static IR drop, VDD / VSS        2.56% / 2.42%      1.86% / 1.54%
power                            536 mW             536 mW
cells, all levels                179,347            179,347
================================ ================== ==================

The drop is still worst where the analysis draws a lane's power, at the
lane's centre; the project's own check with the lanes' power along their
straps reads 0.82% and 0.93% on this layout. The project's own checks on the
run's netlists and parasitics (``make checks``) passed but one: the latest
engine register sees the clock 549.5 ps after the pin, against the project's
545 ps (``signoff/pending``, ``clock_latency``). Flat timing: setup +27.0 ps,
hold +2.7 ps in the functional mode.
