Runs
====

One line for each layout run that decided something. Times are in ps at the
slow corner with derates and uncertainty, before the clock tree (ideal clocks),
so hold is not yet judged. Overflow is the number of global-route edges over
the adjusted capacity in the congestion estimate of the placed level. DRC waits
for detailed routing. Memory views are typical-only, so every slack here is an
estimate. Pictures are those of the runs named.

=========== ================= ====== ===== ===== ======== ===== ============= ===========================
run         stage reached     WNS    TNS   hold  overflow DRC   area          note
=========== ================= ====== ===== ===== ======== ===== ============= ===========================
lane-01     placed            +42.3  0     --    --       --    190.5 x 126.9 first lane netlist, 31,125
                                                                               cells synthesized
lane-02     placed            +47.9  0     --    285      --    188.4 x 125.6 tie cells crowd the bank
                                                                               channel
lane-03     placed            +59.0  0     --    --       --    183.2 x 122.0 trial with one translator
lane-04     placed            +51.2  0     --    1        --    188.8 x 125.8 tie cells per memory;
                                                                               ``lane-04-place.png``
ci-01       global placement  --     --    --    --       --    188.8 x 125.8 equivalence without answer,
                                                                               then passed
engine-01   placed            -5.0   -5.0  --    7        --    603.1 x 286.5 chain pin in func mode
engine-02   placed            +66.6  0     --    2        --    603.1 x 286.5 ``engine-02-place.png``
=========== ================= ====== ===== ===== ======== ===== ============= ===========================
