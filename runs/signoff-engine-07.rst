signoff-engine-07: the engine with its clock trunk
==================================================

``signoff run signoff/pwt_engine.toml --record`` on ``engine-10``, with the
lane of ``signoff-lane-05``, 35 minutes on 8 threads, at commit ``fdd99b9``.
The verdict was SIGNOFF PASS, with 29 checks passed; frozen, antenna,
rebuilt, faults and record had nothing to judge.

::

  PASS  slack   setup/func/SS 0.10558 ns, u_merge.u_column2.g_lane[1].u_fifo.read_pointer[1] to u_merge.u_column2.out_sum[56]
                hold/func/FF 0.007109 ns, u_broadcast.g_column[0].beat[69] to u_lane_xpos/bc_data[69]
  PASS  clocks  port_skew/func/SS/clk 0.017513 ns (at most 0.04545), mean 0.3915
  PASS  ir      drop/VDD 1.86 % (at most 2), 13 mV at u_lane_zneg (498.14, 61.683)
                drop/VSS 1.5381 % (at most 2), 10.8 mV at u_lane_xneg (103.292, 63.498)
  PASS  mutants 28 of 30 caught, control 18 of 20
  PASS  drc     note: the deck ran on 348 of the die's 1740 windows; --seed draws others
  SIGNOFF PASS pwt_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``engine-10`` brings ``clk`` in at the middle of the south edge and drives
the lanes over a trunk of their own (``runs/engine-10.rst``). The project's
own checks on this run's netlists and parasitics, with those of
``signoff-lane-05`` (``make checks``), all pass, and the clock latency that
stood in ``signoff/pending`` is now met.

=============================================== ================== ==================
figure                                          signoff-engine-06  signoff-engine-07
=============================================== ================== ==================
layout                                          engine-09          engine-10
setup slack, SS                                 +27.2 ps           +105.6 ps
hold slack, FF                                  +10.3 ps           +7.1 ps
clock latency, port registers' mean, SS         505 ps             391.5 ps
engine registers, SS, own check: earliest to    524.9 to 549.5 ps  395.9 to 432.2 ps
latest
engine registers' skew, SS, own check           24.6 ps            36.4 ps
port register skew, SS                          10.9 ps            17.5 ps
static IR drop, VDD / VSS                       1.86% / 1.54%      1.86% / 1.54%
power, TT, workload                             536 mW             536 mW
hold buffers in the layout                      2,915              1,487
engine cells without fill and taps              23,527             21,980
mutants caught, all / control                   28 / 18 of 30 / 20 28 / 18 of 30 / 20
lines / branches covered                        99.2% / 99.0%      99.2% / 99.0%
=============================================== ================== ==================

On this run's parasitics the merge FIFOs' registers see ``clk`` at 420.8 ps
(SS) and 233.4 ps (FF) on average, and the lanes' registers at 434.9 ps and
251.0 ps (means of the six lanes, ``make check-clocks``). The lanes' registers
now come 14 ps (SS) and 18 ps (FF) after the merge FIFOs' instead of ahead of
them, so the contribution paths need no hold padding. The worst hold path is
now the other way, from the broadcast into a lane. The engine's hold slack of
+7.1 ps is 5 ps short of the flow's 12 ps margin; the flat timing of the
engine with its lanes reads +2.7 ps of hold, the lanes' own, as before.

Own checks on this data: all 29 chains shifted (lanes 1690, 1691, 1691 and
1691 flops, engine 1212, 1213, 1213, 1213 and 222), no control output was
unknown after reset, flat timing gave +34.5 / +18.8 ps (setup / hold) at SS
and +273.0 / +2.7 ps at FF in ``func``, and +5444.8 / +18.8 ps and +5654.6 /
+2.7 ps in ``shift``. Every register of ``clk`` saw the clock at most
458.4 ps after the pin, 62.5 ps apart at SS, and the engine's drop with the
lanes' power along their straps was 0.83% and 0.93%.

Not checked by this run: antennas (the kit has none), and DRC outside the
348 windows drawn.
