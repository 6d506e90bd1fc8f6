engine-10: a clock trunk for the lanes
======================================

The engine's registers saw ``clk`` up to 549.5 ps after the pin at the slow
corner (``signoff-engine-06``), against the project's own limit of 545 ps.
Both earlier attempts (``engine-08``, ``engine-09``) changed only the tree
builder's skew bound. Reading the tree of ``engine-09``, rebuilt at the start
of this run from the same commit with the same result (+18.5 ps setup,
+12.1 ps hold), showed where the time went::

  u_lane_xpos/clk at 302.8 ps
     clkbuf_leaf_4_clk  BUFx4  (99.7, 156.9)  at 302.4
     clkbuf_5_3__f_clk  BUFx4  (99.3, 156.9)  at 269.9
     clkbuf_4_1_0_clk   BUFx8  (101.1, 156.6) at 239.4
     clkbuf_3_0_0_clk   BUFx12 (207.7, 155.0) at 185.5
     clkbuf_2_0_0_clk   BUFx12 (220.1, 144.2) at 152.1
     clkbuf_1_0_0_clk   BUFx12 (147.9, 140.7) at  99.7
     clkbuf_0_clk       BUFx12 (19.3, 140.9)  at  47.9

The lanes' clock pins were sinks of the register tree, so they sat at the
depth of its leaves, seven levels and about 300 ps after the pin, and the tree
builder then delayed every engine register by the lanes' own insertion delay
on top of that (engine registers 520 to 541 ps).

``engine-10`` moves ``clk`` to the middle of the south edge on M7, under the
middle lanes' clock pins, and builds the lanes a trunk of their own from the
root point in the centre of the spine, two stages of BUFx16f to every column
(``flow/clock_trunk.tcl``, described in the floorplan and clocking document,
section *Engine clocking*). The register tree is built by the tree builder
with the lanes held off it and then compared with the lanes' registers. It
came out 5.7 ps early on the placement estimate, inside the 13 ps tolerance,
so no delay buffer was added. The middle column got one BUFx4 and a BUFx4
first stage to meet the outer columns::

  clock_trunk: 3 taps, root at (297.04, 141.36) um
  clock_trunk: taps at 254.7 249.9 253.7 ps
  clock_trunk: registers 439.9 ps, blocks' registers 445.6 ps

Built with ``make pwt_engine.gds pwt_engine.views`` on 8 threads from the
floorplan. The router left no violation.

=============================================== ============== ==============
figure (layout tool, routed)                    ``engine-09``  ``engine-10``
=============================================== ============== ==============
lanes' clock pins, slow                         299 to 305 ps  229 to 238 ps
engine registers, slow: earliest, mean, latest  520, 530,      395, 416,
                                                541 ps         430 ps
engine registers: skew, slow / fast             21.2 / 17.1 ps 35.2 / 23.3 ps
merge FIFO less lanes' registers, mean, slow    +35 ps         -9 ps
same at the fast corner                         +17 ps         -19 ps
hold buffers                                    2,915          1,487
clock buffers                                   399            354
engine cells without fill and taps              23,527         21,980
worst setup slack, slow                         +18.5 ps       +98.0 ps
worst hold slack, fast                          +12.1 ps       +12.1 ps
global route overflow                           3              5
=============================================== ============== ==============

The lanes' registers in the table are their pin's arrival plus the middle of
the lane view's clock tree paths (192.8 ps slow, 118 ps fast). The project's
flat clock check (``make check-clocks``) on this layout's own netlists and
parasitics, the layout tool's extraction standing in for the sign-off's,
reads the lanes' registers 418 to 453 ps and all 45,431 registers of ``clk``
395 to 453 ps at the slow corner, 57.7 ps apart. Flat timing on the same data
gave +31.8 ps of setup and +4.8 ps of hold (``make check-flat-timing``).

Trial with an offset
  The lane's registers alone average 206.9 ps at the slow corner, 14 ps above
  the middle of the view's clock tree paths. With that 14 ps as the offset,
  the script put one BUFx4 ahead of the register tree. The flat means then
  met (all registers 416 to 451 ps, 35.3 ps apart), but hold repair took
  1,872 buffers and the engine's setup slack fell to +45.6 ps, so the offset
  stays at 0. Flat timing was the same in both.

The sign-off of this layout and the figures of the sign-off's own extraction
are in ``signoff-engine-07``.
