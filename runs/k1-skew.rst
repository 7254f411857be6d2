..
   ---------------------------------------------------------------------------
   k1-skew.rst: skew measure and the engine's clock tree
   ---------------------------------------------------------------------------

=============================================
K1: Skew measure and the engine's clock tree
=============================================

1 Measure
=========

The skew target of 100 ps is now measured between register pairs, as the
specification's clocking section states: for every launching and capturing
register pair of both levels, from the flat timing of the final netlists
and parasitics at SS and FF, the launch less the capture clock arrival with
the 5% derates and common path pessimism removal, without the clock
uncertainty, the largest value over all pairs for setup and for hold.
Clock gates are left out of the pairs. ``scripts/flat_timing.tcl`` takes it
from the timing engine's own skew report and holds it to 100 ps, and
``check-targets`` reads it. The spread of all arrivals midway between early
and late is reported beside it for information.

On the tile of T5 and the engine of E2, the old midway spread was 50.3 ps,
and the new measure read 84.9 ps for setup and 94.0 ps for hold at SS. With
the clock gates counted, the timing engine's report read 133.9 ps, from the
spine's ``halt`` register to the clock gate of a tile's active vector, which
sits ahead of its registers by the depth of its own tree.

2 Cause
=======

On the 262-state engine with the fitted wire RC and the hold changes of H1,
the measure on the layout flow's own extraction read 103.2 ps for setup and
98.1 ps for hold at SS. The pairs were spine registers of one leg and a
tile's ``hold`` register on the other. The tree was 17 buffer levels deep
(about 540 ps at SS), the top's registers arrived between 500 and 573 ps
midway, and the tree builder reported that it kept about 50 ps of its 30 ps
skew limit back for legalizing and routing, which left it nothing to
balance with.

3 Trials
========

Each change was judged at the clock tree stage from the same placement, by
the flow's own figures of the arrivals over both levels at SS (midway
spread, and earliest early to latest late arrival).

=================================================  ========  =============  ====================
Tree setting                                       Midway    Early to late  Registers (ps)
=================================================  ========  =============  ====================
Skew limit 30 ps (flow of commit 93358fb)          79.4      147.2          488.6 to 635.9
The layout tool's own tree repair, three rounds    77.1      143.8          488.7 to 632.5
Longest distance between buffers 150 or 300 um     79.4      147.2          488.6 to 635.9
Sink clusters at most 60 um across                 73.0      138.0          475.7 to 613.7
Sink clusters of 20, at most 40 um across          62.2      135.0          533.5 to 668.5
Skew limit 15 ps                                   79.4      147.2          488.6 to 635.9
Tile pins moved one tree level up                  123.6     189.9          463.8 to 653.7
Skew limit 62 ps                                   62.7      120.6          424.9 to 545.5
Skew limit 120 ps                                  65.2      122.8          424.9 to 547.6
=================================================  ========  =============  ====================

The limit of 62 ps, which the tree builder names as the one that leaves it
room, took the tree 50 ps earlier and 27 ps narrower from early to late. It
was taken (commit 804fac6). Moving the tile pins up the tree loaded the
branches above them and delayed the top's registers, and was dropped.

4 Result
========

Through routing, the flat timing on the flow's own extraction gave the
figures below.

===============================  ==============  ==============
Figure                           Skew limit 30   Skew limit 62
===============================  ==============  ==============
Setup skew, SS                   103.2 ps        86.4 ps
Hold skew, SS                    98.1 ps         81.7 ps
Setup skew, FF                   66.2 ps         54.4 ps
Hold skew, FF                    67.7 ps         54.0 ps
Midway spread, SS                66.1 ps         62.4 ps
Flat setup slack, SS             -11.0 ps        +17.1 ps
Flat hold slack, FF              +10.0 ps        +6.1 ps
===============================  ==============  ==============

The flat setup miss at the 30 ps limit was ``m_axis_tready`` into the match
queue's count, whose budget counts from the mean arrival of all registers
of both levels. On the sign-off's extraction, the release run R4 gives
92.0 ps for setup and 92.2 ps for hold at SS, 59.3 and 59.8 ps at FF, with
flat setup +29.3 ps at SS and hold +9.6 ps at FF (``check-flat-timing``).
R5, with the same tree and the channel straps of record I1, gives 89.2 and
91.8 ps at SS, 58.8 and 60.1 ps at FF, with flat setup +29.3 ps at SS and
hold +4.8 ps at FF.
