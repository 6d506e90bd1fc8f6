signoff-lane-02: whole sign-off of the lane
===========================================

``signoff run signoff/pwt_lane.toml`` on the routed lane of ``lane-07``, in
25 minutes on 8 threads. The verdict was SIGNOFF FAIL, with 25 checks passed
and three failed:

::

  FAIL  structure    5 of 6 items passed, 53 s
          fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
  FAIL  gatesim      0 of 20 items passed, 1200 s
          fail synth/test=workload: fails from seed2, ones: %Error: pwt_merge.sv:86: Assertion failed in
          pwt_engine_tb.dut.u_merge.g_waiting[2]: 'assert' failed.
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for pwt_lane: run once with --record, and commit it

``test_mode`` reaches the lane only to keep the lane interface of the plan;
nothing inside reads it, so ``signoff/pwt_lane.toml`` now lists it under
``[[allow]]`` with that reason. The gate simulations fail at time 0 of every
run that starts from a random or an all-ones state: the merge tree's
assertions in the engine's RTL are armed before the first reset has cleared
``count``. The netlists are not at fault, and the row in ``signoff/pending``
says so. The record check needs one run with ``--record``.

========================= ==================== ================
figure                    sign-off             flow (lane-07)
========================= ==================== ================
setup slack, SS           +31.4 ps             +25.0 ps
hold slack, FF            +3.6 ps              +5.1 ps
clock latency (mean)      203 ps
clock skew                28.6 ps
port register skew        11.3 ps (limit 45)
clock slew, TT            22.6 ps (limit 60)
static IR drop            0.90% (limit 1.0%)
power                     89.1 mW
placed cells              29,695
router violations         0
DRC                       no class beyond      50 of 247 windows
                          a stock block's
========================= ==================== ================

Hold at the fast corner came out 1.5 ps below the flow's own figure. Flat
timing of the engine with the lanes inside can take a few more ps from it,
so the lane's hold margin is the first knob if the flat check misses.
