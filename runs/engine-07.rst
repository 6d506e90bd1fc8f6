engine-07: a denser M8 and M9 mesh
==================================

The engine of ``engine-06`` with M8 and M9 straps at a 6 um pitch for each
rail instead of 10 um, built again from the floorplan with ``make
pwt_engine.gds`` (8 threads). M8 and M9 carry no signals; 2.0 um is their
widest strap and 1.0 um the spacing that the kit asks between wide straps, so
6 um is their closest pitch.

The change came from the project's own drop check (``make check-ir``), which
draws each lane's power along its M6 straps instead of at one node. On
``engine-06`` it showed the upper lanes' top edge far from the last VDD bump
row; the bump array is now centred on the die (``doc/floorplan.rst``, Power
grid), and the sources were written again from this layout's straps.

=================================== =============== ===============
figure                              engine-06       engine-07
=================================== =============== ===============
cells (without taps and fill)       22,804          22,861
hold buffers before routing         2,228           2,249
worst setup slack at global route   -0.4 ps         +11.5 ps
worst setup slack, slow (flow)      +3.4 ps         +21.0 ps
worst hold slack, fast (flow)       +12.1 ps        +12.0 ps
edges over the adjusted capacity    1               3
router violations                   0               0
own drop check, VDD / VSS           1.31% / 2.26%   0.97% / 1.42%
=================================== =============== ===============

The drop figures of both columns use the centred bump array. Picture:
``engine-07-route.png``. Its whole sign-off is ``signoff-engine-04``.
