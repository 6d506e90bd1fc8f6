engine-03: first routed engine
==============================

The engine of the one-translator RTL was taken to GDS with the views of the
routed lane of ``lane-06``: clock tree, hold repair, global and detailed
route, repair with extracted parasitics, fill and the GDS merged with the
lane's.

Two things went wrong, both at the clock.

The engine's tree came out 80 ps late against the lanes' registers. The lane
view's largest clock insertion delay was that of its memories (257 ps at the
slow corner), which the memories' own clock buffers had made 54 ps later
than the lane's registers (197 ps). The tree builder balanced the engine's
registers to that figure, so that the contribution paths from the lanes into
the merge FIFOs lost 80 ps of hold at the slow corner and about half of it at
the fast one. Hold repair inserted 3,244 buffers before routing.

The repair after routing then inserted 8,522 more, although only 32
endpoints missed the 5 ps margin. The layout tool pads every end that meets
hold narrowly on extracted wires, against crosstalk and variation (the log
lines are in ``tools/README.rst``). No limit of this project asks for that
margin, and the engine went over the specification's ceiling of 30,000
cells.

================================ ============== ==============
figure                           engine-03      engine-04
================================ ============== ==============
lane view, largest insertion     257 ps         211 ps
hold buffers before routing      3,244          928
hold buffers after routing       8,522          66
cells (without taps and fill)    31,645         21,506
worst setup slack, slow          +10.9 ps       +26.6 ps
worst hold slack, fast           +10.2 ps       +5.1 ps
router violations                0              0
================================ ============== ==============

The fix is in the lane (its memories now get their clock at the registers'
depth, see ``lane-07``) and in the tool layer, where the repair keeps nothing
in hand at ends that meet the margin (``tools/layout_hooks.tcl``).
``engine-04`` is the engine of ``lane-07`` with both changes.
