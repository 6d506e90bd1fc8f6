lane-04: placed lane
====================

The lane of the current RTL with two translators, synthesized, floorplanned,
placed and repaired. Every flop is a scan flop in one of four chains of 1,827
or 1,828 flops, and the floorplan check passes.

============================ ===================
figure                       lane-04
============================ ===================
cells after synthesis        28,021 (7,309 flops)
lane                         188.784 x 125.820 um
starting utilization         46.0%
cells placed (without taps)  29,625
taps                         2,091
utilization after placement  47.1%
SLVT share                   7.0%
worst slack / total          +51.2 ps / 0
edges over capacity          1 (M6), tightest 102%
============================ ===================

Worst paths, at the banks' write data and inside the complex multipliers of
the translators and the conversion engine:

::

  Startpoint                                   Endpoint                                           slack
  u_bank1.u_bank.u_macro (read data)           u_bank1.u_bank.u_macro wdata_in[61]                51.18
  u_translate.g_second.operand1_f[26]          u_translate.g_second.u_translator1.ii_high_1[14]   51.55
  u_bank1.u_bank.u_macro (read data)           u_bank1.u_bank.u_macro wdata_in[25]                53.29
  u_convert.u_cmac.u_cmul.ri_2[0]              u_convert.u_cmac.u_cmul.p_im[31]                   53.53
  u_translate.operand0_e[9]                    u_translate.u_translator0.rr_cross_1[15]           58.24

The bank paths are the one-cycle accumulate and forward of the plan, from the
bank's read data through the saturating add to its write data; with the 10%
derate on the bank's view they keep 51 ps.

Placement now judges room for wires on M2 to M6 alone, the lane's own layers.
Before that change the same netlist placed with +52.3 ps, 29,607 cells and 9
edges over capacity.

The picture ``lane-04-place.png`` shows the band on the north edge, the
bank columns at the east end and the logic below. The empty room under the
conversion tables and along the south-east is where hold buffers can go.

Not checked yet: hold (no clock tree), the shift mode's timing, routing.
