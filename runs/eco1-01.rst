eco1-01: the rounding change in the routed lane
===============================================

``make eco1`` on the frozen lane of ``lane-08``: the patched RTL synthesized
with the base settings, the lane's scan chains carried over, and the new
netlist taken into the routed database, followed by the routed repair, the
fill, the GDS and the views (4 threads, under 3 minutes for the lane).

First build
  The first patch added the rounding bias to the 40-bit sum ahead of the
  shifter. The netlist update replaced 886 gates and the routed lane missed
  setup on all 33 narrowing registers, worst by 519 ps::

    u_convert.u_cmac.sum_shift[3]$_DFF_P_/QN -> ... -> u_convert.u_cmac.u_narrow.out[21]$_DFF_P_/D
    1556.60 data arrival time, 1037.38 required, -519.21 slack (VIOLATED)

  The path ran through the decode of the shift, a 41-bit carry chain, the
  shifter and the saturation, about 25 cells at the slow corner. The repair
  on the routed lane resized 24 cells and gave up.

Second build
  The patch now shifts first and rounds after, with a 16-bit increment and a
  saturation that allows for its one step (``doc/late_changes.rst``). The
  new logic was checked alone against the model's narrowing on 202,016
  values before the build.

The netlist update found 33 of the 28,482 inputs of registers, blocks and
output ports driven by another signal, all of them the narrowing registers'
data inputs. It took 254 gates of the new netlist, proved 2,798 nets equal to
nets already in the routed lane, removed 5 cells and added 298, and 32,613 of
the 32,668 cells kept their places. The update's own log lines are in the
tools' notes (``tools/README.rst``).

=================================== =============== ===============
figure                              first build     second build
=================================== =============== ===============
gates of the new netlist            886             254
cells removed / added               264 / 997       5 / 298
base cells that kept their places   32,255          32,613
worst setup slack, slow (flow)      -519.2 ps       +1.5 ps
worst hold slack, fast (flow)       +5.1 ps         +5.1 ps
router violations                   22              0
=================================== =============== ===============

The lane's abstract came out the same as the base lane's (352 pins, 22 VDD
and 22 VSS straps). The bench of the revision passes on the patched RTL and
fails on the base RTL with the same cases (every run that narrows). Its
sign-off is ``signoff-lane-eco1-01``.
