lane-08: test controls with buffer trees
========================================

The engine's first sign-off (``signoff-engine-01``) found ``test_mode``
reaching its six lanes with a 0.93 ns edge at the slow corner. Both levels
held ``scan_en`` and ``test_mode`` at their mode's value by case analysis
during the electrical repair, which then leaves their nets as they are. The
placement stage now lifts that case analysis for the repair and reads the
constraints again before setup repair. In the lane ``scan_en`` now leaves its
port on a net of 27 pins, the head of a buffer tree over 6,763 flops.

The lane was placed and routed anew from the same netlist, and its GDS
streamed with the merge of ``signoff-engine-01``.

=================================== =============== ===============
figure                              lane-07         lane-08
=================================== =============== ===============
cells (without taps and fill)       29,695          30,598
hold buffers before routing         710             1,595
worst setup slack, slow (flow)      +25.0 ps        +31.8 ps
worst hold slack, fast (flow)       +5.1 ps         +4.9 ps
edges over the adjusted capacity    0               0
router violations                   0               0
=================================== =============== ===============

The hold buffers before routing went up by 885, 485 of them now ending at
scan inputs: the new placement put more chain neighbours on clock leaves of
different depth. They are still a tenth of the lane.
