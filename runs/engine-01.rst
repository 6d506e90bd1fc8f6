engine-01: chain outputs in functional mode
===========================================

The first engine placement, with the lanes of ``lane-04`` as blocks, missed by
5.0 ps at one endpoint:

::

  Endpoint                 Required  Actual  Slack
  scan_out[0] (output)     427.00    431.99  -4.99 (VIOLATED)

The path starts at the last flop of chain 0 of ``u_lane_xpos``, in the upper
row, and crosses the spine to the south edge. In functional mode the chain
pins carried the 455 ps budget of the other core ports, although the tester
reads them only in shift mode, where they have 4 ns. They now get the whole
period in functional mode, with the reason in the constraints.

The same run showed the ring chain's pins (bit 28) timed against ``clk``, so
that its ends counted as crossings. They now belong to ``ring_clk`` in both
modes.

============================ ========== ==========
figure                       engine-01  engine-02
============================ ========== ==========
worst slack                  -5.0 ps    +66.6 ps
total negative slack         -5.0 ps    0
============================ ========== ==========
