..
   ---------------------------------------------------------------------------
   g8-grade-closure.rst: closing the grade's last misses, G8 to G14
   ---------------------------------------------------------------------------

=====================================================
G8 to G14, T8: Closing the grade's last misses
=====================================================

GE3 and GE4 (`g7-grade-signoff`_) left four misses of the grade: setup at SS
on a stream input, clock slew on ``pclk``, the engine's pins placed
elsewhere than in the 1.0 GHz engine, and the tile's synthesized cells over
the utilization band. Each run below was built by ``make GRADE=1100`` in a
folder of its own and judged by ``signoff run ... --only slack,clocks`` (the
tile: ``--only slack``) with an ``--out`` of its own; the sign-off also
reported the pending rows of these misses as having nothing left under them.

1 Clock slew on pclk
====================

The 46 pins over the limit in GE4 all hang on one net, ``_04460_``, which the
APB hold gate ``u_apb.u_hold_gate.u_icg`` drives directly to its 51
registers. The trunk plan hands the tree builder a list of nets, and a net
behind a clock gate gets a tree only if listed; the list for ``pclk`` held
``pclk`` alone. Commit 0876fb7 lists the nets behind ``pclk``'s clock gates
too (the layout log now reads ``clock: pclk nets 2: pclk _04460_``). In G8,
G9 and G10 the clock slew passes at every corner.

2 Engine pins
=============

The pin placer spreads pins inside their edge regions by the netlist, and
the grade's netlist differs from the 1.0 GHz one. Commit efb0848 writes the
1.0 GHz floorplan's pin shapes to ``flow/engine/pins.txt`` (``make
engine-pins``, ``flow/engine/pin_list.tcl``), and the grade's floorplan
places every pin from that list, stopping on a port that is missing from it
or a listed pin that is not an unplaced port. The grade's floorplan then
holds all 276 signal pins with the 1.0 GHz shapes (same_floorplan.py
against the 1.0 GHz sign-off's layout: 276 of 278, the two missing being the
supply pins that the grid stage adds).

With the stream inputs at their 1.0 GHz places, G8 (the engine of commits
0876fb7 and efb0848 on the GT2 tile) closed the stream input path:

===============================  ========================  ========================
Figure                           GE4                       G8
===============================  ========================  ========================
Setup at SS, sign-off            -0.4 ps                   +26.7 ps
Worst setup path                 ``s_axis_tvalid`` to      ``m_axis_tready`` to
                                 the converter             the queue's out gate
Hold at FF, sign-off             +7.5 ps                   +1.9 ps (tile 7's class
                                                           register to a scan input)
Clock slew at TT                 70.3 ps, 46 pins          met
Flow's final setup / hold        +13.9 / +8.1 ps           +27.1 / +4.3 ps
Top cells, SLVT / LVT share      \-                        15,870, 3.6% / 22.3%
===============================  ========================  ========================

3 Tile at the utilization target
================================

The grade's tile netlist, synthesized at 909 ps on ideal wires, had 26,816
cells of 3,720.6 um2 against 25,990 cells of 3,648.6 um2 at 1000 ps, and
filled 53.3% of the kept core. Commit 4fa06f6 synthesizes the grade's tile
at 1000 ps, as the 1.0 GHz tile; the netlist fills 52.33% (the synthesis log:
``utilization 52.33 %``), and the layout's repair and threshold-voltage stage
close 909 ps on placed wires. T8 is that tile:

===============================  ========================  ========================
Figure                           GT2 (909 ps netlist)      T8 (1000 ps netlist)
===============================  ========================  ========================
Synthesized cells, area          26,816, 3,720.6 um2       25,990, 3,648.6 um2
Utilization as synthesized       53.3%                     52.3%
Threshold-voltage stage          846 SLVT, +32.2 ps        1,695 SLVT, +40.5 ps
Flow's final setup SS / hold FF  +27.9 / +13.0 ps          +10.9 / +9.4 ps
Sign-off setup SS / hold FF      +38.5 / +12.1 ps          +24.9 / +8.7 ps
Final cells, area                30,496, 4,522.9 um2       29,562, 4,443.1 um2
SLVT / LVT share                 2.8% / 16.8%              5.7% / 10.8%
Mean clock insertion, SS (flow)  168.4 ps                  172.1 ps
===============================  ========================  ========================

The tile keeps more than the 15 ps at its own level that flat timing needs.
A second tile with the stage's target at 60 ps instead of 40 (T8b) reached
+61.1 ps after the stage with 2,757 SLVT cells (9.3%); it was not routed,
since T8 already met the need with half the SLVT cells.

4 Engine on the new tile
========================

G9 is the engine of G8's settings built on T8's views. Its threshold-voltage
stage stopped at -5.5 ps with nine ends left, all on ``m_axis_tready`` into
the match queue, whose cells were already SLVT; the routed ECO set 27 more
cells to SLVT and the flow ended at -2.1 ps. The sign-off read setup +0.7 ps
at SS on ``m_axis_tready`` to ``u_queue.count[0]``, and hold +4.4 ps at FF.
The path at SS, from the flow's final report:

::

    m_axis_tready (in)                               1.1
    input5275/Y (BUFx6f_ASAP7_75t_SL)               20.6
    _10000_ .. _12756_ (4 cells, SLVT)             113.4
    hold8684/Y (HB1xp67_ASAP7_75t_R)                39.6
    _12759_/Y (AO32x1_ASAP7_75t_SL)                 29.2
    hold8897/Y (HB1xp67_ASAP7_75t_R)                34.0
    capture clock 77 ps ahead of the input's reference register

The two hold cells are needed: at FF the queue's count is clocked about
55 ps after the input's reference register, and without them the input's
hold would be about -3 ps (+22.2 ps with them, flow's extraction). They are
RVT, since both the threshold-voltage stage and the ECO leave hold cells at
their voltage. Commit cadd505 lets the routed ECO, after its SLVT swap, set
each hold cell on the paths under its margin to its SLVT or else its LVT
twin where the hold slack through the cell, shift paths included, stays at
the ECO's 15 ps hold margin. All 13 such cells took a twin (G10):

===============================  ========================  ========================
Figure                           G9                        G10
===============================  ========================  ========================
Setup at SS, sign-off            +0.7 ps                   +25.4 ps
Worst setup path                 ``m_axis_tready`` to      ``m_axis_tready`` to
                                 ``count[0]``              ``count[3]``
Hold at FF, sign-off             +4.4 ps                   +4.5 ps (queue read
                                                           pointer to an entry)
Clock slew at TT                 met                       met
Flow's final setup / hold        -2.1 / +5.4 ps            +23.8 / +5.4 ps
Top cells, area                  15,360, 2,466.4 um2       15,360, 2,466.4 um2
SLVT / LVT share                 1.1% / 18.1%              1.2% / 18.1%
Registers' mean insertion, SS    543.6 ps                  543.6 ps
===============================  ========================  ========================

G8 to G10 placed the engine netlist that GE3 had synthesized against the
GT2 tile's timing view. Synthesis of the top reads the tile's view, so a
clean build synthesizes against T8's view instead (8,349 cells and a
synthesis estimate of -48.5 ps, against 8,347 cells and -126.9 ps), and the
release run R8 lays out that netlist: its flow ends at +36.5 ps of setup at
SS and +11.6 ps of hold at FF, against G10's +23.8 and +5.4 ps.

5 pclk skew
===========

The own checks of the release run R8 found the skew between ``pclk``
register pairs at SS at 122.6 ps for setup and 124.5 ps for hold, against
100 ps (release record, R8). Commit 0876fb7 had handed the tree builder
``pclk``'s net and the APB hold gate's net in one list, and the builder does
not balance a gated branch against a free one: the registers behind the gate
arrived up to 204.3 ps, the others from 86.2 ps. G11 (the grade engine of
R8 from its detailed placement on, with commit a2761c3's settings and the
change of commit c905a40) builds the gated nets' trees
first and then ``pclk``'s own tree from its root buffer, which the builder
balances against the delay behind the gate, as for ``clk``.

===============================  ========================  ========================
Figure                           R8                        G11
===============================  ========================  ========================
pclk pair skew SS, setup / hold  122.6 / 124.5 ps          14.8 / 16.7 ps
pclk pair skew FF, setup / hold  69.2 / 70.9 ps            11.0 / 12.1 ps
clk pair skew SS, setup / hold   86.9 / 86.1 ps            86.0 / 86.1 ps
Flat setup SS / hold FF          +24.9 / +6.5 ps           +20.3 / +2.9 ps
Sign-off setup SS / hold FF      +45.6 / +6.2 ps           +27.6 / +2.8 ps
Flow's final setup SS / hold FF  +36.5 / +11.6 ps          +43.2 / -2.4 ps
Top cells, area                  15,776, 2,507.6 um2       15,778, 2,489.5 um2
===============================  ========================  ========================

Flat timing and skew ran on G11's sign-off extraction (``make GRADE=1100
check-flat-timing``, which passed). G11's whole sign-off (``signoff run
signoff/nfa_engine-1100.toml --record`` in its own build folder) gives
SIGNOFF PASS, 29 passed: power 110.6 mW at the virus, IR VSS 1.18%
(8.29 mV) and VDD 0.93%, mutants 96.7% and 95%, clock slew 35.9 ps. G11
is no release run: its figures are not in ``runs/signoff.csv``, which keeps
R8's, and of its own checks only flat timing ran. Its flow reads hold -2.4 ps
at FF on its own extraction, which the routed ECO's hold repair left,
while the sign-off reads +2.8 ps, so the grade's hold margin at FF is thin.
The spare flop ``spare_halt_0_flop1`` is still SDFHx2.

6 Spare flop size
=================

In R8 the grade's floorplan check found one of the engine's 195 spare cells
changed: ``spare_halt_0_flop1`` was SDFHx2 where the islands place SDFHx1
(release record, R8). The spare flops are left free so that the tree
builder clocks them and the scan stitching puts them in a chain; this one
drives the top's chain on to a spine register of tile 3, and the electrical
repair of the detailed placement sized it up for that net (R8's
``6_detail_place.def`` holds SDFHx2, ``5_scan_stitch.def`` SDFHx1). The 1.0
GHz engine, placed differently, kept it. Commit fa6b4eb marks the spare
flops ``dont_touch`` for the length of each repair of the grade's engine
(placement, clock tree, global route, routed ECO, under the grade's
``ENGINE_KEEP_SPARE_FLOPS``) and frees them again after it, since a
``dont_touch`` flop takes no new clock net; the repair buffers such a net
instead of sizing its driver.

G12 is the grade built from synthesis by ``make GRADE=1100 engine`` at
fa6b4eb, with commit c905a40's ``pclk`` trees, in a folder of its own, and
judged by ``signoff run signoff/nfa_engine-1100.toml --only timing`` with an
``--out`` of its own. Its grade tile, the engine's synthesized netlist and
its layout up to the scan stitching are byte for byte R8's; the layouts
differ from the detailed placement on.

===============================  ========================  ========================
Figure                           R8                        G12
===============================  ========================  ========================
Spare cells as in 1.0 GHz        194 of 195                195 of 195
                                 (same_floorplan.py)       (same_floorplan.py)
Setup at SS, sign-off            +45.6 ps                  +9.2 ps
Worst setup path                 ``m_axis_tready`` to      ``m_axis_tready`` to
                                 ``count[2]``              ``count[4]``
Hold at FF, sign-off             +6.2 ps                   +8.6 ps
Flow's final setup / hold        +36.5 / +11.6 ps          +16.6 / +9.0 ps
Top cells, area                  15,776, 2,507.6 um2       15,898, 2,450.9 um2
SLVT / LVT share                 0.9% / 20.2%              2.1% / 22.4%
Registers' mean insertion, SS    \-                        540.5 ps (flow)
===============================  ========================  ========================

G12's worst setup path is the stream input's path into the match queue's
count that G9 and G10 found, here through the input buffer (SLVT), an SLVT
BUFx2 and an RVT HB1xp67 hold cell (33.7 ps) that the hold repair set for
``m_axis_tready``'s short paths, then five SLVT gates; the sign-off's worst
setup slack is 7.4 ps below the flow's final stage's. The release
run R9 lays out the same sources.

7 Flat setup on the stream input
================================

R9's own checks read flat setup at SS at -4.4 ps, on ``m_axis_tready`` to
``u_queue.count[4]``, where the grade engine's sign-off reads +9.2 ps
(release record, R9). Two things part the readings. The input's 550 ps
budget counts from the mean ``clk`` arrival, which the engine's timing
takes over the top's registers (the reference register at 600.7 ps) and
the flat check over both levels' registers (608.0 ps); and the flat check
reads the path 6.5 ps longer (219.2 against 212.7 ps). The path is the
input buffer (BUFx6f, SLVT, 25.4 ps), two hold cells (BUFx2 on SLVT, 18.1
ps; HB1xp67 on RVT, 33.7 ps), then five SLVT gates to the count register.
The match queue's registers hang on the corner tap's tree, whose clock
arrives 84 ps before the mean at SS (516.2 against 600.7 ps) and 52 ps
after it at FF (365.6 against 313.2 ps), so the input needs hold cells at
FF: 16.5 ps of hold is left through them. The routed ECO offers a hold cell
on a near-critical path its faster twin only where 15 ps of hold stays, so
the RVT HB1xp67 stayed.

Commit bc1d8fe gives the twin step a margin of its own, 10 ps in the grade:
the sign-off has read a hold path at most 10 ps shorter than the ECO's
extraction. G13 is R9's grade engine (G12's layout) with the ECO and final
stages run again from its detailed routes, judged by ``signoff run
signoff/nfa_engine-1100.toml --only timing`` with an ``--out`` of its own
and by ``make GRADE=1100 check-flat-timing`` on that extraction with R9's
grade tile.

===============================  ========================  ========================
Figure                           R9                        G13
===============================  ========================  ========================
Hold cells set faster by the     4 of 15                   10 of 15
ECO
Setup at SS, sign-off            +9.2 ps (``count[4]``)    +14.5 ps (the queue's
                                                           output clock gate)
Hold at FF, sign-off             +8.6 ps                   +8.6 ps
Flat setup SS / hold FF          -4.4 / +8.6 ps            +7.4 / +8.6 ps
Flow's final setup / hold        +16.6 / +9.0 ps           +28.0 / +9.0 ps
Top cells, area                  15,898, 2,450.9 um2       15,898, 2,450.9 um2
===============================  ========================  ========================

A whole sign-off of G13 (``signoff run signoff/nfa_engine-1100.toml
--record`` in the trial's own build folder) passed 28 checks, DRC, LVS,
equivalence, mutants and coverage among them, and failed ``levels``: the
folder's grade-tile report had judged another copy of the same tile's GDS,
whose time stamps differ ("no run of its own has judged this GDS"). Without
a passing tile report the tiles' power is not counted, so that run's power
(30.9 mW) and IR drop are not valid figures. G13 is no release run: its
figures are not in ``runs/signoff.csv``, and its own checks other than flat
timing have not run on it. The release run R10 built the same design from a
clean clone and gives G13's timing figures with every own check passing
(release record, R10).

8 The grade rebuilt, and the path behind flat setup
===================================================

G14 builds both levels of the grade again from a clean clone of ad56eb6
(whose layout inputs are a4d1d71's, R10's) on another machine, with
``make -j3 GRADE=1100 signoff-engine`` and then ``make GRADE=1100
flat-timing-func-SS``: 72 minutes on an idle machine. Both sign-offs give
SIGNOFF PASS (tile 29, engine 30 passed; run without ``--record``, so the
recorded figures were not compared by the sign-off). Every figure of both
sign-off reports equals R10's excerpt but the bench run time (69.6 s tile,
75.9 s engine), and the flat lines at SS equal R10's.

The flat check's setup WNS, +7.4 ps, is the clock gate's enable check of
the match queue's output, ``m_axis_tready`` to
``u_queue.u_out_gate.u_icg/ENA`` (one RVT HB1xp67 hold cell on it), which
the engine's sign-off reads at +14.5 ps. The check's paths file did not
show it: it was written after the gates' enable checks were switched off
for the skew, and gave ``m_axis_tready`` to ``count[4]`` (+9.0 ps, both
hold cells SLVT) as the worst ``clk`` path. Commit a772318 writes the paths
before that; on G14 the check's lines are unchanged and the paths file
lists the gate's path at +7.4 ps.

.. _g7-grade-signoff: g7-grade-signoff.rst
