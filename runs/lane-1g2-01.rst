lane-1g2-01: the lane of the 1.2 GHz grade, first run
=====================================================

The lane of the 1.2 GHz grade, built by ``make pwt_lane_1g2.gds
pwt_lane_1g2.views`` at commit ``7350dc2`` (8 threads) with the 1.1 GHz
grid. Synthesis ran against the grade's constraints (``clk`` 833 ps, port
budgets 410 ps), and the floorplan took the outline of release 1.1 as given.

Where the time was short
------------------------

Before any change we timed the routed lane of release 1.1 (``lane-09``)
against the grade's constraints, in a timing session of the flow's final
database and parasitics. It missed by 48.5 ps, with 356 failing endpoints and
-5.9 ns of total slack. The worst paths were not the bank loops but the
translator's normalizing adder (a ripple chain of MAJ cells into
``u_translator0.q``); the bank loops missed by 23 to 31 ps, and the
multipliers' partial products by a few ps. ``make pwt_lane.bank-loops
LOOP_SDC=constraints/pwt_lane_1g2.func.sdc`` split the four loops into the
memory's clock to output, cell delay and wire delay:

========= ====================== ======== ======= ======= ======== ========
bank      lane                   memory   cells   wires   slack at slack at
                                                          909 ps   833 ps
========= ====================== ======== ======= ======= ======== ========
u_bank0   lane-09 (1.1 GHz)      239.8    532.6   7.2     +51.2    -24.8
u_bank1   lane-09                239.8    534.6   8.5     +47.9    -28.1
u_bank2   lane-09                239.8    534.0   11.1    +45.5    -30.5
u_bank3   lane-09                239.8    525.3   13.1    +52.7    -23.3
u_bank0   lane-1g2-01            239.8    485.4   5.8     --       +24.5
u_bank1   lane-1g2-01            239.8    481.6   6.2     --       +27.4
u_bank2   lane-1g2-01            239.8    456.6   10.7    --       +47.1
u_bank3   lane-1g2-01            239.8    477.5   9.1     --       +28.8
========= ====================== ======== ======= ======= ======== ========

Delays in ps, slow corner, flow parasitics. The wires of banks 2 and 3 take
only 9 to 13 ps of the loop; their 53 um from the pins to the update logic
shows up as the load of the last gate (an OA332 driving about 10 fF at a
slew of 130 ps), which counts as cell delay. So the loops were short of
logic speed, not of wire, and rows in the bank channel or turned banks were
not needed.

What closed it
--------------

Synthesis against 833 ps mapped the translator's adder and the banks' update
logic for speed. Its netlist came out only 10 um2 larger (4,773 against
4,763 um2 of cells once the flops are scan flops), so in the frozen core it
starts at 46.3%, inside the check's 46% within 1%, and the grade keeps this
synthesis rather than the base's. Repair after placement then had little to
do: SLVT rose from 1.2% to 2.0% of the cells.

=================================== ================ ================
figure                              lane-09          lane-1g2-01
=================================== ================ ================
clock                               909 ps           833 ps
synthesized cells, area             26,955, 9,728    27,090, 9,738
                                    um2              um2
starting utilization                46.2%            46.3%
cells (without taps and fill)       31,069           31,233
SLVT share                          1.2%             2.0%
setup after placement (flow)        +21.7 ps         +6.3 ps
setup after global route (flow)     +22.4 ps         +18.7 ps
setup, routed (flow)                +27.5 ps         +22.7 ps
hold, routed, fast (flow)           +9.1 ps          +9.0 ps
edges over the adjusted capacity    9                0
router violations                   0                0
=================================== ================ ================

The first sign-off of this layout (``signoff-1g2-01``): timing, clocks and
electrical pass (setup +27.3 ps, hold +7.6 ps at FF), but the static drop
on VDD is 1.09% against the lane's 1.0%, at the memory clock buffer beside
``u_bank3``, at 94.7 mW. The denser grid is ``lane-1g2-02``.

The 1.1 GHz grade unchanged
---------------------------

The grade's changes to the floorplan and grid scripts rerun the 1.1 GHz
floorplans (their stamps hash the scripts). ``make layouts`` after commits
``7350dc2`` and ``30f60bd`` rebuilt both floorplans at 8 threads, byte for byte
the same DEF and database as before, so no later stage ran, and the final
DEF and GDS of both levels stayed those of the build that release 1.1
reproduced (the GDS compared apart from the dates in its headers)::

  77ca967a7508ad0ac9e5c2bd5a1bb48fcb8996dc6ee57a288206d276c99f2c00  build/pwt_lane/final.def
  c8afe33c12404b3ae0f9b58237d31185d9b651cef286e964646c418a7ff2e4fa  build/pwt_engine/final.def
