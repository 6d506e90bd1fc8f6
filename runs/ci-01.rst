ci-01: equivalence in the CI flow
=================================

The first run of ``make ci-flow`` placed the lane and passed the constraint,
macro and supply checks, but the equivalence check ended without an answer
after 14 minutes 25 seconds: no relation between the registers was found, and
268 points differed, among them the memories' enables and addresses.

Two causes were found by proving the synthesized netlist alone against the
RTL. The RTL had been edited between the synthesis and the check, so the
reference and the netlist came from different sources. And the reference
notes an x (a read past the end of ``table_rdata`` in ``pwt_lane_regs.sv``),
which the netlist may fill with any value. The check now takes an x of the
RTL as free to take any value where the reference notes one, and reads the
black boxes' ports from the reference's list of them.

================================== =============== ===============
step                               before          after
================================== =============== ===============
synthesized netlist against RTL    not equivalent  equivalent, 13 s
placed netlist against RTL         no answer, 14 m equivalent
whole ``make ci-flow``, clean copy --              1 min 11 s
================================== =============== ===============

Each fault that CI must catch was tried on a copy: a port missing from the
constraints (129 unconstrained endpoints), a query that matches nothing, a
macro moved onto its neighbour and left unfixed, and a cell's supply pin cut
off. Each ended the checks with an error. ``make check-floorplan-bad`` shows
that the floorplan check names all five faults of
``tests/cases/lane_floorplan_bad.def``.
