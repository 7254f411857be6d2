..
   ---------------------------------------------------------------------------
   s1-spares.rst: spare cells, read-back margin and trial ECOs of release 1.2
   ---------------------------------------------------------------------------

=====================================================
S1: Spare cells, read-back margin and the trial ECOs
=====================================================

Release 1.2 adds islands of spare cells to both levels, with the RTL of
release 1.1, so that a later change can be made in metal only. This record
covers the runs that decided its flow: the first sign-off of both levels
with spares (S1), the clock tree trials that followed (K2), and the trials
of the metal-only ECO of release 1.3 on the 1.2 candidates (X1 to X4).

1 Spares
========

The islands are placed by ``flow/spares.tcl`` after the first global
placement, at the centroids of shares of the registers of the logic named
below, and stitched into the chains with the other flops.

======  ==================================================  =======  =====  =========
Level   Beside                                              Islands  Cells  Area um2
======  ==================================================  =======  =====  =========
tile    update, repetition and match logic                  22       330    39.45
engine  APB slave, read data, core registers, halt,         13       195    23.31
        match queue, eight spine regions
======  ==================================================  =======  =====  =========

The tile's chains hold 1,143 or 1,144 flops, so the engine's chains of two
tile chains hold at most 2,288 against the cap of 2,300.

2 First sign-off (S1)
=====================

The tile gave SIGNOFF PASS with 29 checks: setup +18.0 ps at SS, hold
+13.0 ps at FF, 8.42 mW at the power virus, IR 0.21% on VSS. Its setup
slack fell from +29.5 ps, since the spares move the placement.

The engine, with the two-cycle read-back exception, failed two checks and
one own check:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 1 pins over; worst rebuffer33/A 0.3504 ns (at most 0.32)
   FAIL  record       16 of 20 items passed
   flat: func SS clk setup skew 121.8 ps between register pairs, over 100 ps
   flat: func SS clk hold skew 129.8 ps between register pairs, over 100 ps

The record check failed only because the run was not recorded. The slew
miss is a net of the ``scan_en`` tree, repaired on global routes with a
20% margin, that read 9% over the limit on the sign-off's extraction. The
hold ECO stage now repairs slew on the extracted wires before hold, with
``scan_en`` free (5 nets, 4 buffers, 6 cells resized in R6's build).

The skew came from the clock tree. At the tree stage the top's registers
arrived between 466 and 549 ps midway (mean 493 ps). The latest were the
branches behind the clock gates of the configuration and spine registers
of tile 0 and tile 7 (up to 55 ps after the mean) and the leaves beside
tile 0, while the tiles' own registers arrived at their pins plus their
insertion delay. The tree builder balances gated branches against free
ones coarsely, and by chance this placement left them far apart.

3 Clock tree trials (K2)
========================

Each trial started from the same detailed placement and was judged by the
flow's figures at the tree stage and at the final stage (arrivals over both
levels at SS, midway spread and earliest early to latest late), then by the
flat timing of both levels on the flow's extraction and, for the one taken,
on the sign-off's.

=====================================================  ============  ============  =============  ==============
Tree step after the builder                            Tree stage    Final stage   Flat, flow     Flat, sign-off
=====================================================  ============  ============  =============  ==============
none (S1)                                              96.6 / 165.9  84.5 / 151.1  112.2 / 119.8  121.8 / 129.8
the tool's own tree repair, by skew, three rounds      89.1 / 155.7  \-            \-             \-
late gates and leaves lifted one level                 68.7 / 121.9  75.7 / 127.6  108.3 / 96.5   \-
and early leaves padded at their input                 68.7 / 119.5  62.7 / 117.3  96.0 / 86.2    \-
the same with a tolerance of 10 ps                     68.7 / 119.5  69.1 / 125.1  98.2 / 97.5    \-
and late tiles' pin buffers removed (taken)            72.3 / 123.5  66.8 / 136.5  94.9 / 85.2    97.9 / 89.9
=====================================================  ============  ============  =============  ==============

Tree and final stages give midway spread / early to late in ps, the flat
columns setup / hold skew between register pairs in ps. Two further trials
were dropped at once: padding with the large clock buffer at the leaves'
outputs loaded the branches above and widened the tree to 92.5 ps midway,
and counting the tiles as registers in the lifting rounds moved their pins
to branches far up the tree, which the pad buffers after global routing
could not take back (189.5 ps).

The taken step (``cts.tcl``, tolerance 15 ps, four rounds) lifts a gate or
leaf whose registers arrive more than 15 ps after the mean onto the net one
level higher, removes the buffer that drives a late tile's pin alone, and
gives a leaf more than 15 ps early a BUFx4f at its input. The pair that now
sets the setup skew is tile 7's ``hold`` register against the halt copy
beside tile 3, 2.1 ps inside the target.

4 Trial ECOs (X1 to X4)
=======================

Each trial ran the ECO stage of release 1.3 (``eco_halt_seen.tcl``) on the
candidate's routed database, as section 11.2 of the plan asks before the
base layers are released. The figures are the flow's own, on its extraction.

=====  =====================================================  ===============  ============  ======  ==========
Run    Candidate and ECO                                      rdata[5] before  after, SS     Nets    Router
=====  =====================================================  ===============  ============  ======  ==========
X1     data read-back in two cycles, flag on QN inverted      +141.8 ps        +58.5 ps      14      0
X2     selects also in two cycles                             +242.8 ps        +168.3 ps     14      0
X3     nets of the smallest span, ECO routed up to M4 only    +242.8 ps        \-            \-      broken
X4     flag in true polarity, one AO21 on the read path       +242.8 ps        +177.4 ps     14      0
=====  =====================================================  ===============  ============  ======  ==========

X1 left ``response_rdata[5]`` under the 60 ps that the ECO needs, on the
path from the ``class_read`` select through the read window's OR tree into
the new gate. The selects load at the end of the check cycle and hold for
four cycles, so they joined the two-cycle exception, which the read-window
monitor checks for them too. The margin of every ``response_rdata`` endpoint
is now an own check in the flat timing (worst +223.1 ps on the sign-off's
extraction of the taken tree). X3 lowered the ECO's top routing layer to
M4 to keep M5 and up: the router left 5,185 shorts on the routed database,
so the ECO routes up to M7 like the base. In X4 the flag's flop holds the
flag as the patched RTL's register does; the touched nets land on M1 to M6
only, and the flop's D pin keeps +383.3 ps of setup at SS.

5 Sign-off of the ECO engine (S2)
=================================

S2 is a whole sign-off of the variant ``nfa_engine-halt_seen`` on the ECO
database that make built from release 1.2's final layout (byte for byte the
one R6 signed off), without ``--record``. It is not the release run of
release 1.3: R7 is, from a clean checkout, and gave the same figures with
SIGNOFF PASS (release runs, section 7). Every check
but ``record`` passed; ``record`` needs the variant's figures in
``runs/signoff.csv``, which only a run with ``--record`` writes.

.. code-block:: text

   SIGNOFF FAIL nfa_engine-halt_seen (not signed off): 30 passed; failed:
         record; not applicable: antenna, rebuilt, faults
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for nfa_engine-halt_seen:
         run once with --record, and commit it

The ECO stage took the island ``read_data_0``, 12.4 um from
``response_rdata[5]``, and the nets below, each the one of its function
with the fewest cone inputs and the smallest span with the island.

===============================================  =============  ===============
Function                                         Net            Span (um)
===============================================  =============  ===============
complement of the check state                    ``_05337_``    16.0
complement of a STATUS read (target and read)    ``_05745_``    65.9
complement of the halt                           ``net1013``    25.1
complement of the core reset                     ``net1116``    45.8
===============================================  =============  ===============

The figures before and after the ECO are listed below; the ECO engine's are
the sign-off's of S2, the base engine's those of R6.

=====================================  ====================  ====================
Figure                                 Release 1.2 (R6)      ECO engine (S2)
=====================================  ====================  ====================
Setup slack, SS                        +27.2 ps              +27.2 ps
Hold slack, FF                         +11.1 ps              +11.1 ps
``response_rdata[5]`` setup, SS        +242.8 ps (flow)      +177.4 ps (flow)
Flag's D pin setup and hold, SS        \-                    +383.3 ps, +140.4 ps (flow)
IR drop, VSS and VDD                   1.15%, 0.85%          1.15%, 0.85%
Power at the virus, TT                 94.8 mW               94.8 mW
Cells added, removed, moved, resized   \-                    0, 0, 0, 0
Nets rerouted                          \-                    14, on M1 to M6
Router violations                      0                     0
Mutants, all and control               29/30, 19/20          29/30, 19/20
=====================================  ====================  ====================

The ``[frozen]`` check holds the ECO to the base's cells and places, fill
included, pins, pin order, outline and clock tree, and to the wires and
vias of V6 to M9. The ECO's own checks (``make own-checks-eco``) all
passed: flat setup +9.3 ps at SS and hold +6.5 ps at FF with the tiles,
skew between register pairs 97.9 ps at SS and 69.6 ps at FF, the
``response_rdata`` margin +198.3 ps at worst, now at ``response_rdata[5]``,
scan shift through all 20 chains of the ECO netlist, control outputs known
after reset in the patched RTL and the ECO netlist, and the read window on
the patched sources in all nine runs. ``make handoff-eco`` then built every
view of the ECO engine from S2's parasitics; its abstract passed its check
and is the same as R6's base engine's, as the unchanged pins and outline
require.
