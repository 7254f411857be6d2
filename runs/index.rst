..
   ---------------------------------------------------------------------------
   index.rst: table of layout and sign-off runs
   ---------------------------------------------------------------------------

====
Runs
====

1 Run table
===========

Each run that reached a stage worth recording is listed below, newest last.
Setup slack (WNS) is at SS and hold slack at FF unless the stage has ideal
clocks, where hold is also at SS. Area is the placed standard-cell area. A
dash marks a figure that the stage does not give or that was not kept. The
commit column names the commit whose sources the run read, or the commit
that followed when the sources were not yet committed. E2 read the RTL of
8674219 and E3 that of 02c9090, each with the flow of the commit given. The
project's own checks ran as F1 (tile of T4, engine before E2), F2 (tile of
T5, engine of E3) and with each release run from R3 on. E3 and E4 were
judged by partial sign-off runs, with the setup and hold of the sign-off's
extraction. R1 to R5 are release runs: a clean ``make signoff`` of both
levels with recorded figures. R4 is the release run of release 1.0, and R5
that of release 1.1. I2 is
the partial run of power and IR that judged the spine strap before R4; it
left the tiles' power out, and its drops (1.20% VSS, 1.02% VDD) are not
valid. I3 is the trial of a clock tree without BUFx24 below its root, on
the sources of 0c9168e, judged by the layout flow's final stage and
rejected on setup. I4 and I5 are whole sign-off runs of the engine, on the
tile of R4, with M5 straps added over the SRAM channels before placement
(I4, rejected on flat setup and skew) and after the clock tree (I5, taken).
Their sign-off failed only the recorded figures, since they ran without
``--record``. S1 is the first sign-off of both levels with the spare cells
of release 1.2 (the engine's with the first of its clock trees), K2 the
clock tree trials that followed it, judged by flat timing, and X1 to X4 the
trial ECOs of release 1.3 on the 1.2 candidates, judged by the layout
flow's own figures; they are recorded in `s1-spares`_, with S2, a whole
sign-off of the ECO engine ``nfa_engine-halt_seen`` built from R6's layout,
which failed only its recorded figures, since it ran without ``--record``.
R6 is the release run of release 1.2, and R7 that of release 1.3, which
signed off the tile, the base engine and the ECO engine. G1 and G2 are the
1.1 GHz grade's engine at global routing on the grade's tile, with the tree
builder's clock tree and with the planned trunk; they are recorded in
`k3-grade-trunk`_ and judged by flat timing on estimated parasitics. G0 is
the first placed grade, G3a to G3f the grade tile's trials and G4 to G6 the
grade's engine on the kept floorplan, recorded in `g0-grade`_ and judged by
the layout flow's figures and flat timing on its own extraction. GT1 and
GT2 are the grade tile's sign-off runs, GE1 to GE4 the grade engine's
(GE1 stopped after timing, GE2 and GE4 timing only), recorded in
`g7-grade-signoff`_; the area column of the grade's engine runs is the
flow's final cell area. G8 to G10 and T8 closed the grade's last misses,
each judged by a timing-only sign-off and recorded in `g8-grade-closure`_:
G8 the engine with its pins from the 1.0 GHz list and trees behind
``pclk``'s gates, on the GT2 tile, T8 the tile synthesized at 1000 ps, G9
the engine on T8's views and G10 with faster hold cells in its ECO. R8 is the release run of release
1.4: the 1.0 GHz part from a clean clone of 66357db and the grade
(grade tile and grade eng.) from one of a2761c3. G11 is R8's grade engine
rebuilt from detailed placement with ``pclk``'s gated trees built first,
signed off whole without a release run, and judged by flat timing. G12
is the grade built from synthesis with its spare flops kept at their size
in every repair, judged by a timing-only sign-off. R9 is the release run
of release 1.4: all five configurations from one clean clone of c97d6db.
G13 is R9's grade engine rebuilt from its detailed routes with faster
hold cells in the routed ECO, judged by a timing-only sign-off and flat
timing; its whole sign-off in the trial's folder failed only ``levels``, on
that folder's tile report. R10 is the release run of release 1.4 with the
testbench's full reset sweep: all five configurations from one clean clone
of a4d1d71, with G13's grade engine. G14 is the grade built again from a
clean clone of ad56eb6, signed off whole without ``--record`` and judged
against R10's figures and by flat timing.

======  ==========  ===============  ========  ========  ========  ========  =====  =========  ======================
Run     Level       Stage reached    Commit    WNS (ps)  TNS (ps)  Hold      DRC    Area um2   Record
======  ==========  ===============  ========  ========  ========  ========  =====  =========  ======================
T1      nfa_tile    detailed place   fff10cb   +58.0     0         +23.8     \-     4,097.6    `t1-states`_
E1      nfa_engine  detailed place   5be2f09   -195.2    -5,552    -19.9     \-     \-         `e1-config-read`_
T2      nfa_tile    global route     fff10cb   +3.2      0         +8.8      \-     4,306.5    `t2-grid`_
T3      nfa_tile    sign-off         fff10cb   +23.5     0         +10.7     0      4,306.5    `t3-first-signoff`_
T4      nfa_tile    sign-off         fff10cb   +29.4     0         +9.7      0      4,306.5    `t3-first-signoff`_
T5      nfa_tile    sign-off PASS    60bf0b3   +29.4     0         +9.7      0      4,306.5    `t5-tile-signed-off`_
E2      nfa_engine  sign-off         dd80743   +67.3     0         +11.4     0      2,523.3    `e2-first-signoff`_
E3      nfa_engine  power, IR, DRC   98d95bc   +58.3     0         +12.8     0      2,645.0    `e2-first-signoff`_
T6      nfa_tile    sign-off         053a75d   +34.8     0         +11.3     0      \-         `t6-resize`_
E4      nfa_engine  power, IR        d28e86b   +15.4     0         +11.7     \-     \-         `c1-wire-rc`_
R1      nfa_tile    sign-off PASS    1beec01   +29.5     0         +11.1     0      4,404.9    `release`_
R1      nfa_engine  sign-off         1beec01   \-        \-        -3.1      \-     \-         `release`_
R2      nfa_tile    sign-off PASS    5f24a85   \-        \-        \-        \-     \-         `release`_
R3      nfa_tile    sign-off PASS    e911a35   +29.5     0         +11.1     0      4,404.9    `release`_
R3      nfa_engine  sign-off PASS    e911a35   +68.3     0         +7.4      0      2,292.1    `release`_
R4      nfa_tile    sign-off PASS    0c9168e   +29.5     0         +11.1     0      4,404.9    `release`_
R4      nfa_engine  sign-off PASS    0c9168e   +68.3     0         +7.4      0      2,292.0    `release`_
I2      nfa_engine  power, IR        0c9168e   \-        \-        \-        \-     \-         `i1-ir`_
I3      nfa_engine  final stage      0c9168e   +16.0     0         +15.1     \-     2,351.1    `i1-ir`_
I4      nfa_engine  sign-off         34b229e   +10.9     0         +9.4      0      2,327.8    `i1-ir`_
I5      nfa_engine  sign-off         10ef08b   +39.7     0         +4.8      0      2,288.5    `i1-ir`_
R5      nfa_tile    sign-off PASS    c456f39   +29.5     0         +11.1     0      4,404.9    `release`_
R5      nfa_engine  sign-off PASS    c456f39   +39.7     0         +4.8      0      2,288.5    `release`_
S1      nfa_tile    sign-off PASS    468e5c6   +18.0     0         +13.0     0      4,417.1    `s1-spares`_
S1      nfa_engine  sign-off         98b7c84   +71.6     0         +8.6      0      2,256.9    `s1-spares`_
K2      nfa_engine  final stage      bf54abd   +42.6     0         +15.2     \-     \-         `s1-spares`_
X1      nfa_engine  ECO, routed      bb4fa98   +27.3     0         +15.1     0      \-         `s1-spares`_
X2      nfa_engine  ECO, routed      bb4fa98   +69.3     0         +15.1     0      \-         `s1-spares`_
X3      nfa_engine  ECO, routed      bb4fa98   \-        \-        \-        5,185  \-         `s1-spares`_
X4      nfa_engine  ECO, routed      b629300   +69.3     0         +15.1     0      \-         `s1-spares`_
R6      nfa_tile    sign-off PASS    3b4a65c   +18.0     0         +13.0     0      4,417.1    `release`_
R6      nfa_engine  sign-off PASS    3b4a65c   +27.2     0         +11.1     0      2,233.3    `release`_
S2      ECO engine  sign-off         44c99d4   +27.2     0         +11.1     0      2,233.3    `s1-spares`_
R7      nfa_tile    sign-off PASS    32d16bb   +18.0     0         +13.0     0      4,417.1    `release`_
R7      nfa_engine  sign-off PASS    32d16bb   +27.2     0         +11.1     0      2,233.3    `release`_
R7      ECO engine  sign-off PASS    32d16bb   +27.2     0         +11.1     0      2,233.3    `release`_
G1      nfa_engine  global route     d58ae5b   +1.4      0         +15.0     \-     \-         `k3-grade-trunk`_
G2      nfa_engine  global route     4f8f0ac   +5.1      0         +15.0     \-     \-         `k3-grade-trunk`_
G0      nfa_engine  final stage      d58ae5b   -89.1     -382.8    +15.1     0      2,357.1    `g0-grade`_
G3f     nfa_tile    final stage      76b7634   +27.9     0         +13.0     0      4,522.9    `g0-grade`_
G4      nfa_engine  final stage      ab61f3d   +0.8      0         +15.1     0      2,380.2    `g0-grade`_
G5      nfa_engine  final stage      89a4c4b   -13.0     -13.0     +15.2     0      2,428.8    `g0-grade`_
G6      nfa_engine  final stage      4d4d5fa   +3.2      0         +15.1     0      2,424.6    `g0-grade`_
GT1     nfa_tile    sign-off FAIL    76b7634   +38.5     0         +12.1     0      4,522.9    `g7-grade-signoff`_
GT2     nfa_tile    sign-off PASS    4d4d5fa   +38.5     0         +12.1     0      4,522.9    `g7-grade-signoff`_
GE1     nfa_engine  timing, stopped  4d4d5fa   -8.1      -44.7     \-        0      2,424.6    `g7-grade-signoff`_
GE2     nfa_engine  timing only      b327390   -5.7      -28.1     +7.1      \-     \-         `g7-grade-signoff`_
GE3     nfa_engine  sign-off FAIL    c0f1741   -0.5      -0.5      +7.1      0      2,424.6    `g7-grade-signoff`_
GE4     nfa_engine  timing only      4674a5a   -0.4      -0.6      +7.5      \-     2,429.7    `g7-grade-signoff`_
G8      nfa_engine  timing only      efb0848   +26.7     0         +1.9      \-     2,426.1    `g8-grade-closure`_
T8      nfa_tile    timing only      4fa06f6   +24.9     0         +8.7      \-     4,443.1    `g8-grade-closure`_
G9      nfa_engine  timing only      4fa06f6   +0.7      0         +4.4      \-     2,466.4    `g8-grade-closure`_
G10     nfa_engine  timing only      cadd505   +25.4     0         +4.5      \-     2,466.4    `g8-grade-closure`_
R8      nfa_tile    sign-off PASS    66357db   +18.0     0         +13.0     0      4,417.1    `release`_
R8      nfa_engine  sign-off PASS    66357db   +27.2     0         +11.1     0      2,233.3    `release`_
R8      ECO engine  sign-off PASS    66357db   +27.2     0         +11.1     0      2,233.3    `release`_
R8      grade tile  sign-off PASS    a2761c3   +24.9     0         +8.7      0      4,443.1    `release`_
R8      grade eng.  sign-off PASS    a2761c3   +45.6     0         +6.2      0      2,507.6    `release`_
G11     nfa_engine  sign-off PASS    c905a40   +27.6     0         +2.8      \-     2,489.5    `g8-grade-closure`_
G12     nfa_engine  timing only      fa6b4eb   +9.2      0         +8.6      \-     2,450.9    `g8-grade-closure`_
R9      nfa_tile    sign-off PASS    c97d6db   +18.0     0         +13.0     0      4,417.1    `release`_
R9      nfa_engine  sign-off PASS    c97d6db   +27.2     0         +11.1     0      2,233.3    `release`_
R9      ECO engine  sign-off PASS    c97d6db   +27.2     0         +11.1     0      2,233.3    `release`_
R9      grade tile  sign-off PASS    c97d6db   +24.9     0         +8.7      0      4,443.1    `release`_
R9      grade eng.  sign-off PASS    c97d6db   +9.2      0         +8.6      0      2,450.9    `release`_
G13     nfa_engine  timing only      bc1d8fe   +14.5     0         +8.6      \-     2,450.9    `g8-grade-closure`_
R10     nfa_tile    sign-off PASS    a4d1d71   +18.0     0         +13.0     0      4,417.1    `release`_
R10     nfa_engine  sign-off PASS    a4d1d71   +27.2     0         +11.1     0      2,233.3    `release`_
R10     ECO engine  sign-off PASS    a4d1d71   +27.2     0         +11.1     0      2,233.3    `release`_
R10     grade tile  sign-off PASS    a4d1d71   +24.9     0         +8.7      0      4,443.1    `release`_
R10     grade eng.  sign-off PASS    a4d1d71   +14.5     0         +8.6      0      2,450.9    `release`_
G14     grade tile  sign-off PASS    ad56eb6   +24.9     0         +8.7      0      4,443.1    `g8-grade-closure`_
G14     grade eng.  sign-off PASS    ad56eb6   +14.5     0         +8.6      0      2,450.9    `g8-grade-closure`_
======  ==========  ===============  ========  ========  ========  ========  =====  =========  ======================

.. _t1-states: t1-states.rst
.. _e1-config-read: e1-config-read.rst
.. _t2-grid: t2-grid.rst
.. _t3-first-signoff: t3-first-signoff.rst
.. _e2-first-signoff: e2-first-signoff.rst
.. _t5-tile-signed-off: t5-tile-signed-off.rst
.. _t6-resize: t6-resize.rst
.. _c1-wire-rc: c1-wire-rc.rst
.. _release: release.rst
.. _s1-spares: s1-spares.rst
.. _k3-grade-trunk: k3-grade-trunk.rst
.. _g0-grade: g0-grade.rst
.. _g7-grade-signoff: g7-grade-signoff.rst

2 Records of changes by class
=============================

Records that burn down one class of violation or weakness, each with its
cause, fix and the figures before and after, are listed below.

======  ====================================================  ==============================
Record  Class                                                 File
======  ====================================================  ==============================
T6      tile resized to 262 states, slew of the scan enable   `t6-resize`_
C1      wire RC of placement and global route                 `c1-wire-rc`_
H1      hold cells of the engine by class and cause           `h1-hold`_
K1      skew measure and the engine's clock tree              `k1-skew`_
I1      power-virus IR hot spots of the engine                `i1-ir`_
M1      tile timing models against flat timing                `m1-models`_
======  ====================================================  ==============================

.. _g8-grade-closure: g8-grade-closure.rst
.. _h1-hold: h1-hold.rst
.. _k1-skew: k1-skew.rst
.. _i1-ir: i1-ir.rst
.. _m1-models: m1-models.rst
