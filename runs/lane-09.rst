lane-09: spare islands, revision-ID pairs and more hold margin
=============================================================

The base lane of release 1.1, built by ``make layouts`` at commit ``33522ec``
from the RTL with the revision-ID wrapper. After the first global placement
``flow/spares.tcl`` placed 18 islands of 16 cells over the logic area and the
eight revision-ID pairs beside the read logic of LANE_INFO:

::

  spares: logic area 169.0 x 110.3 um, 26868 logic cells, tiles 28.2 x 36.8 um, 18 islands, 288 spare cells
  spares: every logic cell within 23.4 um of an island
  spares: 16 revision-ID ties in 8 pairs
  scan_stitch: 5 idle ties and buffers removed

The 18 spare flops joined the four chains (1,695 to 1,696 flops each). The
scan stitch now sweeps the buffers that drove the scan outputs from a tie,
which release 1.0 left in place (4 in the lane). The hold margin went from
5 to 9 ps (*Lane clocking and budgets* in the floorplan document).

=================================== =============== ===============
figure                              lane-08         lane-09
=================================== =============== ===============
cells (without taps and fill)       30,598          31,058
spare cells, revision-ID ties       --              288, 16
hold buffers, routed                1,689           1,975
worst setup slack, slow (flow)      +31.8 ps        +27.5 ps
worst hold slack, fast (flow)       +4.9 ps         +9.1 ps
edges over the adjusted capacity    0               9, all with free tracks
router violations                   0               0
=================================== =============== ===============

``make check-floorplan`` on the placed lane: 0 failures, 18 islands of the
island mix, 288 spare cells (1.00%), utilization 47.4%, every logic cell within 29.2 um of an
island, 16 revision-ID ties in 8 pairs. The sign-off is ``signoff-1.1-01``.
