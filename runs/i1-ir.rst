..
   ---------------------------------------------------------------------------
   i1-ir.rst: power-virus IR hot spots of the engine
   ---------------------------------------------------------------------------

==========================================
I1: Power-virus IR hot spots of the engine
==========================================

1 Maps
======

Each level's static IR map at the power virus comes from the sign-off
command's IR analysis of that level, which feeds the engine at its bump
points on M9 and the tile over its M7 pins. ``make own-checks`` turns both
into the maps of the eight placements (``check-ir-maps``): the engine's drop
along each tile's M7 pins is added to the tile's own map point by point, per
rail. It writes a picture of each placement and of the engine, and a summary
with the ten worst nodes of each rail of each level, the nearest cell and
the supply straps over each node (``build/ir/summary.txt``). The release
run's lists are in ``runs/excerpts/ir-worst-nodes.txt``.

In R4 the ten worst nodes of each rail lie round one cell each:

======  ====  ===============  ======================================================  =============  =======================================
Level   Rail  Worst            Cell at the worst nodes                                 Place (um)     Straps over it (width/pitch um)
======  ====  ===============  ======================================================  =============  =======================================
engine  VSS   1.36% (9.54 mV)  ``clkbuf_8_1_0_clk``, BUFx24                            (127.4, 44.3)  M7 0.544/10.8, M8 1.6/8.0, M9 1.6/8.0
engine  VDD   1.07% (7.51 mV)  ``clkbuf_8_1_0_clk``, BUFx24                            (127.4, 44.6)  M7 0.544/10.8, M8 1.6/8.0, M9 1.6/8.0
tile    VSS   0.27% (1.87 mV)  ``clkbuf_0_clk``, BUFx12f, and two inverters beside it  (60.3, 38.3)   M5 0.12/2.7, M6 0.288/5.4, M7 0.544/7.2
tile    VDD   0.19% (1.32 mV)  ``clkbuf_leaf_0_clk``, BUFx12f                          (81.3, 26.2)   M5 0.12/2.7, M6 0.288/5.4, M7 0.544/7.2
======  ====  ===============  ======================================================  =============  =======================================

The engine's twenty worst nodes all lie under one clock buffer of the top's
tree, and the tile's under its clock root and one clock leaf. Places are in
each level's own frame. In R5, after the channel straps of section 2, the
engine's worst VSS node is the spine's clock leaf ``clkbuf_leaf_34_clk``
(1.06%, 7.42 mV at 12.5, 182.5 um) and its worst VDD node the supply pin of
SRAM 6 (0.85%, 5.93 mV); ``clkbuf_8_1_0_clk`` drops 6.99 mV on VSS and
4.78 mV on VDD. The tile's nodes are those of R4.

2 Hot spots, causes and fixes
=============================

The engine's worst node has moved with each fix. The runs are listed below,
with the drop of each rail, the timing and the skew of the same run. A dash
marks a figure that the run did not give.

===  =====  =====  =============================  =============  ============  ============
Run  VSS    VDD    Worst VSS node                 Setup SS (ps)  Hold FF (ps)  Skew SS (ps)
===  =====  =====  =============================  =============  ============  ============
E2   1.92%  1.54%  SRAM clock buffer, west spine  +67.3          +11.4         \-
E3   1.38%  0.96%  hold buffer, west spine        +58.3          +12.8         \-
E4   1.02%  0.84%  \-                             +15.4          +11.7         \-
R3   1.51%  1.07%  clock leaf, west spine         +68.3          +7.4          92.2
R4   1.36%  1.07%  clock buffer, corner block     +68.3          +7.4          92.2
I4   1.05%  0.87%  not kept                       +10.9          +9.4          105.7
I5   1.06%  0.85%  clock leaf, west spine         +39.7          +4.8          91.8
R5   1.06%  0.85%  clock leaf, west spine         +39.7          +4.8          91.8
===  =====  =====  =============================  =============  ============  ============

E4 was a partial run of power and IR, and its slacks are those of the
sign-off's extraction. Its power was not kept, so whether it counted the
tiles' power is not known; the partial runs of this record left that power
out (see R3 to R4 below), so E4's drops may be too low and are not compared
further. The skew is the largest between register pairs of
both levels (record K1), which earlier runs did not measure.

E2 to E3, grid. E2's worst node was a buffer on an SRAM's own clock net
(``clkbuf_0_sram_clock7784``; each SRAM's clock pin has one beside it, which
the tree balances as a register) in the west spine beside SRAM 1 (13.5 mV at
12.8, 278.1 um), where the bumps reach the spine only through the M8 and M9
mesh. A second set of M8 pairs,
12 um after the first, was laid over the whole L (commit 98d95bc), and an
M9 pair over the spine's SRAMs.

E3's worst VSS node was a hold buffer in the west spine (``hold10557`` at
x 12.2 um, record H1), one of the 3,870 hold buffers of E3, many of them on
the spine's scan and port paths. E4 is the engine rebuilt on the 262-state
tile, judged by a partial run of power and IR.

E4 to R3. The layer RC of placement and global route was fitted to the
sign-off's extraction (record C1), hold repair was limited to the ends that
miss and given delay cells (record H1, hold cells from 3,871 to about
1,100), and the tree's skew limit was raised to 62 ps (commit 804fac6,
record K1), which took the tree about 50 ps earlier. The tree was built
anew, and R3's worst VSS node is one of its leaf buffers; no run was made
between E4 and R3 to tell which change moved it, or whether E4's lower drop
was real.

R3 to R4, grid. R3's worst VSS node was a clock leaf (``clkbuf_leaf_34_clk``,
a BUFx12f) in the west spine at (12.5, 182.5) um, 10.6 mV. The spine's M9
pair then stood at 4 and 8 um from the west edge, and no bump pad covered
it, so the spine's VSS current reached the bumps through the M8 mesh and
the first fed VSS strap 24 um in. The pair now stands at 8.2 and 12.2 um,
with its VSS strap under the first bump column's pads, 2.2 um clear of their
VDD strap (the least at which the grid generator keeps it), and each of the
column's four VSS pads feeds it at three points (commit 0c9168e). The strap
is on M9, which carries only supply, so routing and placement are unchanged:
the layout flow's timing moved by 0.1 ps at most. The same leaf now drops
9.2 mV.

The change was judged before R4 by a run of power, IR and grid alone, which
gave 1.20% on VSS and 1.02% on VDD, the figures in the commit's message.
That run counted 27.4 mW in all, against 96.1 mW in R4's whole run: the
tiles' power was left out of it, so its drops are not valid, and only R4's
stand. A later partial run with the tile's sign-off report copied beside it
counted 27.5 mW again, so a partial run of power and IR does not serve to
judge the engine's drop.

R4's worst node on both rails is the clock buffer ``clkbuf_8_1_0_clk``, a
BUFx24 of the tree's eighth level in the corner block south-west of the
inside corner, at (127.4, 44.3) um: 1.36% on VSS and 1.07% on VDD. VDD is
more than 20% below the engine's 1.6% share (at most 1.28%), which was the
aim; VSS is not, by 0.6 mV. Both the corner buffer and the spine's leaf
(1.32%) would have to drop for VSS to meet it.

One clock tree change was tried on the commit after R4: the tree builder
without BUFx24 below the root, so that no buffer of the corner block's size
is left. The layout flow's final stage then read setup +16.0 ps at SS
against +77.2 ps, with 14,615 cells against 13,803, while the midway spread
of the arrivals moved only from 65.3 to 62.8 ps. It costs timing, which the
aim rules out, and was not taken; its drop came from a partial run and is
not valid. No clock buffer of the release layout was moved, sized or split
for IR. A split or a move of ``clkbuf_8_1_0_clk`` alone, with the skew
between register pairs at 92.2 ps against 100 ps at SS, was not tried.

R4 to I5, channel straps. The drop at each clock buffer of R4 was compared
with the median drop of the nodes within 4 um of it. The large buffers in
the channels beside the SRAMs stood about 3 mV above their surroundings
(``clkbuf_8_1_0_clk`` 9.54 against 6.62 mV, ``clkbuf_leaf_34_clk`` 9.23
against 5.87 mV), while the mesh above them was no worse than elsewhere.
The channels between the corner block's SRAMs and the spine's rows beside
the SRAM column are about 6.6 um wide, and with the M5 pitch of 5.4 um only
one strap pair falls in each. ``clkbuf_8_1_0_clk`` lay at the channel's
east end, 2.7 um from that pair, and ``clkbuf_leaf_34_clk`` 4 um from the
next one, so their current ran along the thin M1 and M2 rails. A second
set of M5 pairs at half the pitch was laid west of the inside corner,
leaving out any pair whose via pads at the south edge would touch a port.

I4 laid the pairs with the grid, before placement. The pins stayed where
they were, but the placement and the clock tree moved. The drop fell to
1.05% on VSS and 0.87% on VDD, while the engine's setup fell to +10.9 ps,
the flat timing of both levels missed setup by 4.1 ps (``m_axis_tready``
to ``u_queue.count[3]``, through two hold cells of the ECO) and the skew
between register pairs rose to 105.7 ps. It was not taken.

I5 lays the same pairs at the start of the global route stage, after the
clock tree (``flow/engine/channel_straps.tcl``, commit 10ef08b), so the
placement and the tree are those of R4 and only routing sees the straps.
Global routing left one horizontal gcell one track over its capacity, as
in R4, and detailed routing ended with no violation. The drop fell to 1.06% on VSS (7.42 mV) and 0.85% on VDD
(5.93 mV), both below the aim. The flat setup of both levels stayed at
+29.3 ps (inside the tile) and the skew at 91.8 ps. The engine's own
setup fell from +68.3 to +39.7 ps, on the class read path from tile 7's
class register to ``u_registers.response_rdata[20]``, and its hold from
+7.4 to +4.8 ps at FF. No check that holds timing moved below its limit,
so the change was taken. R5, the release run on commit c456f39, gave the
same layout and figures as I5.

3 Inside corner
===============

The inside corner is where the west leg meets the south leg, between tile 3
(last of the west leg) and tile 4 (first of the south leg), with the longest
chain hop between them. Its figures are listed below.

========================================  ===============  ===============  ===============
Figure                                    R3               R4               R5
========================================  ===============  ===============  ===============
Tile 3 placement, both levels added, VSS  1.04%            0.98%            0.97%
Tile 3 placement, both levels added, VDD  0.60%            0.60%            0.60%
Tile 4 placement, both levels added, VSS  0.97%            0.97%            0.97%
Tile 4 placement, both levels added, VDD  0.53%            0.53%            0.53%
Engine drop along tile 3's pins, VSS      1.74 to 6.17 mV  1.62 to 5.71 mV  1.62 to 5.69 mV
Engine drop along tile 4's pins, VSS      1.99 to 5.70 mV  1.99 to 5.68 mV  1.98 to 5.67 mV
Corner block clock buffer, VSS            9.64 mV (1.38%)  9.54 mV (1.36%)  6.99 mV (1.00%)
Chain hop tile 3 to tile 4, setup at SS   +361.6 ps        +361.6 ps        +360.0 ps
========================================  ===============  ===============  ===============

4 Result against the aims
=========================

The drop of each level against its share and the aim 20% below it, and the
worst placement against 2.4%, in R4 and R5:

============================  =====  =====  ===================  ===================
Figure                        Share  Aim    R4                   R5
============================  =====  =====  ===================  ===================
Tile, VSS                     0.8%   0.64%  0.27%                0.27%
Tile, VDD                     0.8%   0.64%  0.19%                0.19%
Engine, VSS                   1.6%   1.28%  1.36%, aim missed    1.06%
Engine, VDD                   1.6%   1.28%  1.07%                0.85%
Worst placement, both levels  2.4%   \-     1.03% (tile 6, VSS)  1.03% (tile 6, VSS)
============================  =====  =====  ===================  ===================

In R5 every aim is met, and the engine's VSS drop is 0.22 points below its
aim.
