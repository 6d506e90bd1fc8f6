signoff-lane-03: the lane signed off
====================================

``signoff run signoff/pwt_lane.toml --record`` on the routed lane of
``lane-08``, in 29 minutes on 8 threads. The verdict was SIGNOFF PASS. The
gate simulations, which had failed in ``signoff-lane-02`` because the RTL's
assertions fired before the first reset, now pass from every start, and the
pending row that covered them is gone.

::

  PASS  slack        36 of 36 items passed, 159 s
  PASS  drc          3 of 3 items passed, 1394 s
  PASS  ir           2 of 2 items passed, 1533 s
  PASS  gatesim      20 of 20 items passed, 1550 s
  PASS  mutants      2 of 2 items passed, 1739 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS pwt_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

========================= ==================== ====================
figure                    signoff-lane-02      signoff-lane-03
========================= ==================== ====================
setup slack, SS           +31.4 ps             +38.0 ps
hold slack, FF            +3.6 ps              +2.7 ps
clock skew                28.6 ps              24.8 ps
clock latency (mean)      203 ps               191 ps
port register skew        11.3 ps              9.0 ps
static IR drop            0.90%                0.94% (limit 1.0%)
power                     89.1 mW              89.1 mW
placed cells              29,695               30,598
router violations, DRC    0, none judged       0, none judged
========================= ==================== ====================

The DRC deck ran on a sample of the die's windows, as sign-off draws them, and
the IR drop is static with the lane fed over its own M6 pins. The memories'
views are typical-only, so both slacks are estimates with a 10% derate on the
memories.
