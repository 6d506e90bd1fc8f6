engine-05: engine with buffered test controls
=============================================

The engine of ``lane-08``'s views, placed and routed anew with the test
controls buffered (see ``lane-08``) and its GDS streamed with the merge that
puts the lower row's lanes at their place.

=================================== =============== ===============
figure                              engine-04       engine-05
=================================== =============== ===============
cells (without taps and fill)       21,506          22,608
hold buffers before routing         930             2,050
worst setup slack at global route   +18.6 ps        -4.9 ps
worst setup slack, slow (flow)      +26.6 ps        +9.7 ps
worst hold slack, fast (flow)       +5.1 ps         +5.1 ps
edges over the adjusted capacity    2               2
router violations                   0               0
``test_mode`` slew at the lanes     925 ps          within limits
=================================== =============== ===============

A run with ``--only lvs,electrical,crossings`` on this layout passed all
three, which had failed in ``signoff-engine-01``. The worst paths run, as in
``engine-02``, from the merge FIFOs' read pointers to the column sums:

::

  Startpoint                                              Endpoint                           slack
  u_merge.u_column1.g_lane[0].u_fifo.read_pointer[0]      u_merge.u_column1.out_sum[107]     9.67
  u_merge.u_column1.g_lane[1].u_fifo.read_pointer[0]      u_merge.u_column1.out_sum[52]      11.81
