lane-07: the lane for sign-off
==============================

The first whole sign-off of the routed lane of ``lane-06`` (``signoff-lane-01``
below) ended in SIGNOFF FAIL. Timing, routing, grid, placement and LVS passed;
the failures came from four causes, each now mended in the flow, and the lane
was built again from synthesis.

::

  ERROR rtl    ... final.v:128903: ERROR: Failed to detect width for identifier \u_bank0.u_bank.u_macro_tie1!
  FAIL  electrical  fail port_buffers: 3 ports meet logic with no buffer or pad between: bc_valid, cfg_valid, lc_credit
  FAIL  drc    fail rule/V1.S.2: 887 of 'Min. corner-to-corner spacing between two V1 instances ...'; stock blocks have none
  FAIL  parasitics  fail SS: 5 of 33846 loaded nets have no or partial parasitics ...: u_bank0.u_bank.u_macro_tie1, ...

Tie nets
  The memories' tie cells and their nets had the same name, which the
  netlist reader of the equivalence, structure, crossing, power and gate
  simulation checks refuses, and the extraction left those nets out. The net
  is now named after the cell with ``_net`` added.

Port buffers
  Three inputs drove logic directly. Placement now puts a buffer on every
  switching port (``buffer_ports``) before the electrical repair.

V1 corner spacing
  Every one of 400 sampled markers lay inside an ``FAx1`` cell, whose three
  input pins are stacked M1 stripes 36 nm apart. The router dropped the V1
  cuts of neighbouring stripes diagonally, closer than the deck's 23 nm
  corner rule, which the technology LEF does not carry. Giving the router a
  23 nm V1 spacing broke the supply rails' via arrays (1.36 million markers),
  so ``FAx1`` is now kept out of synthesis and layout. The netlist grew by
  2,750 cells, and its synthesis slack went from -40 to -12 ps, since the
  full adder was the slowest cell on the multiplier paths.

Memory clocks
  The memories' clock buffers, copies of the nearest register leaf's buffer
  (BUFx4 in that run), drove 50 fF and a wire to the north end of the pin
  channel. After extraction the memories saw the clock 54 ps after the
  registers at the slow corner, each memory input needed that much more hold
  padding, and the lane view's largest insertion delay became the memories'
  257 ps (see ``engine-03``). Each memory now has a BUFx12, fed from the
  level of the tree that brings it nearest the registers' mean arrival.

=================================== =============== ===============
figure                              lane-06         lane-07
=================================== =============== ===============
cells after synthesis               24,181          26,940
lane (um)                           183.2 x 122.0   185.8 x 123.9
memory clock against registers      +54 ps          -13 ps
hold buffers added after routing    1,347           61
cells (without taps and fill)       31,512          29,695
SLVT share                          9.1%            1.5%
worst setup slack, slow (flow)      +5.4 ps         +25.0 ps
worst hold slack, fast (flow)       +5.6 ps         +5.1 ps
router violations                   0               0
=================================== =============== ===============

The second whole sign-off (``signoff-lane-02``) is recorded in
``signoff-lane-02.rst``.
