engine-11: spare islands along the spine, revision-ID pairs, clean-ups
=====================================================================

The base engine of release 1.1, built with ``lane-09`` by ``make layouts``
at commit ``33522ec``. ``flow/spares.tcl`` placed 16 islands along the spine;
the channels between the lanes and the edge strips beside them are
keep-outs for islands:

::

  spares: logic area 589.4 x 31.5 um, 17046 logic cells, tiles 36.8 x 31.5 um, 16 islands, 256 spare cells
  spares: every logic cell within 23.8 um of an island
  spares: 16 revision-ID ties in 8 pairs
  scan_stitch: 6 idle ties and buffers removed

The six cells without a load that release 1.0 kept after scan stitching (a
tie and five buffers on the engine's own chain outputs) are gone: a search
of the routed DEF for cells whose outputs drive nothing finds only spares.
The upper lanes now stand inside the core: its top edge moved from 281.61 to
281.88 um, the first row boundary above the lanes (281.626 um), with the
die as delivered.

=================================== =============== ===============
figure                              engine-10       engine-11
=================================== =============== ===============
engine-level cells (routed)         21,980          22,331
spare cells, revision-ID ties       --              256, 16
cells without a load                6               0 (spares aside)
hold buffers, routed                1,487           1,628
worst setup slack, slow (flow)      +98.0 ps        +76.1 ps
worst hold slack, fast (flow)       +12.1 ps        +12.1 ps
edges over the adjusted capacity    5               5, all with free tracks
router violations                   0               0
=================================== =============== ===============

``make check-floorplan``: 0 failures, 16 islands, 256 spare cells (1.26%),
every logic cell of the spine within 24.7 um of an island, those in the
channels within 140.1 um, 16 revision-ID ties in 8 pairs, no lane outside
the core. The sign-off is ``signoff-1.1-01``.
