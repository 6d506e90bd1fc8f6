signoff-engine-02: the engine with the signed-off lane
======================================================

``signoff run signoff/pwt_engine.toml --record`` on ``engine-05``, with the
lane of ``signoff-lane-04``, in 60 minutes on 8 threads (the DRC deck took
57 of them on 348 windows). The verdict was SIGNOFF FAIL: 27 checks passed,
levels, LVS, DRC, crossings, power and electrical among them, and two failed.

::

  FAIL  slack   fail hold/func/FF: -0.00547 ns (at least 0), u_lane_xpos/lc_data[28] to
                u_merge.u_column0.g_lane[0].u_fifo.storage[2][28]$_DFFE_PP_/D; 68 of 11228 endpoints miss
  FAIL  ir      fail drop/VDD: 7.3554 % (at most 2), 51.5 mV at u_lane_xpos (103.292, 221.036)
                fail drop/VSS: 6.5554 % (at most 2), 45.9 mV at u_lane_zneg (498.14, 63.498)

Hold
  At the fast corner the engine's tree is 0.63 times as long as at the slow
  one and the lanes' own tree about 0.5 times, so the lanes' registers come
  about 78 ps ahead of the merge FIFOs' registers, which the slow corner had
  balanced. The flow padded the contribution paths to a 5 ps margin by its
  own extraction, and sign-off found them 5.5 ps short. The engine now keeps
  12 ps in hand (``engine-06``).

IR drop
  The analysis feeds each lane's 89 mW at one node of the lane, and the
  drop there reaches 7.4%; the engine's own cells reach 2.5%, against a
  share of 2.0%. The six lanes draw 0.53 W over 0.17 mm2, twice the density
  at which a 1.6 um M8 and M9 mesh held under 2%. ``engine-06`` halves the M7
  pitch and widens M8 and M9 to their widest, 2.0 um.

================================ ==================
figure                           signoff-engine-02
================================ ==================
setup slack, slow                +17.9 ps
hold slack, fast                 -5.5 ps, 68 ends
clock latency (mean)             511 ps
port register skew               13.3 ps
clock slew, typical              26.5 ps
power                            536 mW
static IR drop                   7.36% VDD, 6.56% VSS
cells, all levels                179,347
================================ ==================
