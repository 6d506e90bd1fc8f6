eco2-01: the credit change in the routed engine
===============================================

``make eco2`` on the frozen engine of ``engine-09``, with the lanes of
revision eco1: the patched engine RTL synthesized with the base settings, the
engine's scan chains carried over, the netlist taken into the routed
database, then the routed repair, fill and GDS.

The netlist update found none of the 21,642 inputs of registers, blocks and
output ports driven by another signal. It mended one signal with a few gates,
removed no cell and added 2, and one pin of a cell that stayed changed its
net. The update's own log lines are in the tools' notes
(``tools/README.rst``).

The change became one AND4 and one OR2 on the credit check, and no other cell
changed. The routed repair found no setup or hold miss, and the router none
of its rules broken.

=================================== =============== ===============
figure                              engine-09       eco2
=================================== =============== ===============
worst setup slack, slow (flow)      +18.5 ps        +18.4 ps
worst hold slack, fast (flow)       +12.1 ps        +12.1 ps
cells added                         --              2
router violations                   0               0
=================================== =============== ===============

The bench of the revision runs every test with one credit kept free and
passes; on the base RTL only the ``regs`` run reaches the limit and fails
(``receiver overrun: 16 beats in a 16-beat buffer, 1 kept free``). Its
sign-off is ``signoff-engine-eco2-01``.
