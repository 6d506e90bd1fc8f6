lane-06: routing the lane
=========================

The one-translator lane of ``lane-05`` was taken through global and detailed
routing. Neither router would finish it as floorplanned, and three changes
to the floorplan came out of reading the congestion reports, the router's
violations and the pictures.

Bank buses over the left bank column
------------------------------------

The first global route left 20 edges over the adjusted capacity, 15 of them
on M6, all along the left bank column. M6 was used to 22% over the die, and
the tightest spot, at (155.0, 98.0) um, was 5% over what detailed routing
can fill.

With both columns facing the channel, every bank pin lay in the channel,
but the update logic and the exponential-to-local registers were placed
west of the left column. The guides showed 374 nets crossing that column on
M6, which is the only horizontal layer over a memory and has a third of its
tracks reserved: 60 ``wdata_in`` and 47 ``rdata_out`` nets of each of banks
0 to 2 and the buses of bank 3. A 4.32 um gap between the left banks, kept
free as a passage on M2 and M4, took this to 8 edges and a gap of 8.64 um to
15, because the nets still climbed to M6 at the pins of the left column.

The left column now turns its pins to the west, to the logic that they
serve, and only the right column faces the channel. Its buses still cross
the left column, so the 4.32 um passage stays. Global routing then left 0
to 3 edges over the adjusted capacity from one placement to the next, each
with free tracks, at the mouths of the table channels. A soft placement
blockage of 4.32 um under each channel mouth leaves those wires room.

Pins of the right column
------------------------

The first detailed route ended with 572 violations after five rounds, all at
the pin edge of the right column (x = 173.7 um): 498 on M4, spacing to the
memory's M4 rails and obstruction, shorts and end-of-line rules, 192 of them
on the banks' mask tie nets. The picture showed the wires that run down the
channel packed onto the M5 tracks next to the pins, so that the router
reached the pins with M4 stubs from inside the memory. A 0.6 um strip along
that edge now carries no M3 or M5 routing, and the same global route then
routed with no violation in 38 s.

Results
-------

=================================== ============= =============== ===============
figure                              facing banks  west-facing     with pin strip
                                                  left column     and mouths
=================================== ============= =============== ===============
edges over the adjusted capacity    20            0               2 (free tracks)
router violations                   not routed    572             0
worst slack at global route (ps)    +19.2         +29.6           +9.9
=================================== ============= =============== ===============

After the repair of the routed lane with extracted parasitics (``flow/eco.tcl``)
the lane had a worst setup slack of +5.4 ps at the slow corner, hold +5.6 ps at
the fast corner in both modes, 31,512 cells and no router violation.

The global-route gate now stops only on an edge with no free track (and on a
worst slack below -45 ps), and counts the edges over the adjusted capacity.
Its first version read a congestion report that an earlier route had left
behind; the report is now removed before each route.

The first whole sign-off of this layout (``signoff-lane-01``) failed on the
tie nets, whose net and cell had one name that the netlist reader refuses, and
on three inputs without a buffer. Both are mended in the flow.
