engine-06: hold margin and a heavier mesh
=========================================

The engine of ``engine-05`` with the two changes that ``signoff-engine-02``
called for, built again from the floorplan:

- the hold margin of the engine's repairs is 12 ps instead of 5 ps, because
  the lanes' contribution paths missed by 5.5 ps at sign-off after meeting the
  flow's 5 ps;
- M7 straps every 5.4 um instead of 10.8 um, and M8 and M9 straps 2.0 um wide
  instead of 1.6 um (2.0 um is the layers' widest), for a drop that was 2.5%
  at the engine's cells.

=================================== =============== ===============
figure                              engine-05       engine-06
=================================== =============== ===============
cells (without taps and fill)       22,608          22,804
hold buffers before routing         2,050           2,228
worst setup slack at global route   -4.9 ps         -0.4 ps
worst setup slack, slow (flow)      +9.7 ps         +3.4 ps
worst hold slack, fast (flow)       +5.1 ps         +12.1 ps
edges over the adjusted capacity    2               1
router violations                   0               0
=================================== =============== ===============

The whole sign-off of this layout is ``signoff-engine-03``, and again, with the pending
list brought up to date, ``signoff-engine-04``.
