..
   ---------------------------------------------------------------------------
   release.rst: release runs R1 to R10
   ---------------------------------------------------------------------------

============================
R1 to R10: Release runs
============================

A release run is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone
of one commit, into an empty build folder: both levels are built from the
sources, each gets the sign-off command's whole run with its figures
recorded, and the project's own checks follow. ``make handoff`` then builds
the hand-off views from the same layouts. Every layout step runs at a fixed
thread count, so a run repeats exactly.

1 R1, commit 1beec01
====================

The tile gave SIGNOFF PASS (setup +29.5 ps at SS, hold +11.1 ps at FF,
8.59 mW at the power virus, IR 0.27% on VSS and 0.19% on VDD, mutants 26 of
30 and 20 of 20, coverage 100%). The engine failed two checks.

* ``slack``: hold at FF -3.1 ps, which the layout flow had read as met. The
  sign-off's extraction reads some hold paths up to 10 ps shorter than the
  flow's. The flow now ends with a hold ECO on the routed layout, on its own
  extraction, that gives every end under 15 ps its delay cells (commit
  5f24a85, 26 cells).
* ``mutants``: 25 of 30 caught over all modules, against 26 needed. The
  survivors were a BIST element compare, a snapshot queue data bit, the
  follow-link destination decodes of two states and a first-set tree node.
  The bench gained directed link rules and an open-packet run (commit
  e911a35), which catch them; section 3 gives the result.

Its engine drop was 1.51% on VSS and 1.07% on VDD, within the 1.6% share.

2 R2, commit 5f24a85
====================

The tile gave SIGNOFF PASS again. The run ended during the engine's
sign-off, when the machine it ran on was shut down, and left no engine
result.

3 R3, commit e911a35
====================

Both levels gave SIGNOFF PASS, from a clean clone on a new machine.

.. code-block:: text

   SIGNOFF PASS nfa_tile: 27 passed; not applicable: lock, frozen, macros,
         antenna, rebuilt, levels, record
   SIGNOFF PASS nfa_engine: 29 passed; not applicable: frozen, antenna,
         rebuilt, faults, record

The tile's clone had no copy of the locked limits beside it, so its lock
check had nothing to compare; the engine's had, and passed it. The engine's
worst VSS node was a clock leaf in the west spine (10.6 mV, 1.51%), which
led to the grid change of commit 0c9168e (record I1). Its other figures
equal R4's except for the drop, as section 4 shows.

4 R4, commit 0c9168e: release 1.0
=================================

R4 was made from a clean clone of commit 0c9168e, beside a
copy of the locked limits, into an empty build folder, with
``make -j2 signoff SIGNOFF_FLAGS=--record``, followed by ``make handoff``
and ``make readme-picture``. It wrote ``runs/signoff.csv`` and the pictures
in ``doc/images``, and ``make release-excerpts`` wrote ``runs/excerpts``
from its build folder.

.. code-block:: text

   SIGNOFF PASS nfa_tile: 28 passed; not applicable: frozen, macros,
         antenna, rebuilt, levels, record
   SIGNOFF PASS nfa_engine: 29 passed; not applicable: frozen, antenna,
         rebuilt, faults, record

``record`` has nothing to compare in a run that records, ``faults`` is
planted in the tile only, and the kit has no antenna rules. The figures of
both levels are listed below.

===============================  ================================  ========================================
Figure                           nfa_tile                          nfa_engine
===============================  ================================  ========================================
Setup slack, SS                  +29.5 ps                          +68.3 ps
Hold slack, FF                   +11.1 ps                          +7.4 ps
Setup slack, TT and FF           +162.3 and +203.6 ps              \-
Outline                          127.872 x 62.640 um, 8,009.9 um2  L in 709.344 x 377.190 um, 267,557.5 um2
Placed cells, cell area          28,699, 4,404.9 um2               13,803, 2,292.0 um2
Logic cells at synthesis         25,985                            8,316
Wire length                      239,827 um                        451,259 um
Power at the virus, TT           8.59 mW                           96.1 mW with tiles and SRAMs
IR drop, VSS                     0.27% (1.87 mV)                   1.36% (9.54 mV)
IR drop, VDD                     0.19% (1.32 mV)                   1.07% (7.51 mV)
Port register skew, SS           13.7 ps                           22.2 ps
Router and DRC violations        0 and 0                           0 and 0
Mutants, all and control         30 of 30, 20 of 20                29 of 30, 18 of 20
Coverage, lines and branches     100%, 100%                        99.1%, 99.1%
Bench run time in the simulator  46.3 s                            38.9 s
===============================  ================================  ========================================

Power virus and BIST on the final netlists
-------------------------------------------

The sign-off's gate simulation runs all eleven testbench runs on the
synthesized and on the final netlist of the engine, with its eight tiles,
from three random start states and from all ones; all 22 items passed. The
virus run gives the same figures on every start:

* 1.000 byte per cycle and 1.000 match per cycle: 20,000 events for 20,000
  bytes, from the first event to the last;
* match latency 10 cycles as the testbench counts, from the beat's
  acceptance (9 from the byte's issue);
* the virus window, over which sign-off counts the power, from 4,736.5 to
  24,725.5 ns (19,989 cycles).

The BIST run (``+test=bist +sram_fault=5``) sticks one bit of SRAM 5 at 1,
runs March C- on all eight SRAMs and checks that ``STATUS.BIST_FAIL`` flags
SRAM 5 alone, so that the seven good SRAMs pass and the fault is found; it
passed on both netlists from every start. ``runs/excerpts/gatesim-final.txt``
holds the final netlist's lines.

Own checks
----------

All own checks passed on the release layouts:

* flat timing of the engine with its eight tiles: setup +29.3 ps at SS, hold
  +9.6 ps at FF; skew between register pairs 92.2 ps at SS and 59.8 ps at
  FF (spread midway 65.6 and 43.6 ps); chain hop from tile 3 to 4 +361.6 ps
  at SS;
* IR maps of the eight placements: 1.03% at worst (tile 6, VSS), SRAM power
  2.82 to 2.85 mW;
* SLVT 0%, tile utilization 52.3% as synthesized and 58.3% routed, channels
  9.98 um, M8 and M9 supply only;
* scan shift through the 4 chains of the tile and the 20 of the engine on
  the final netlists, and control outputs known after reset in the RTL and
  the netlist.

``runs/excerpts/own-checks.txt`` holds the report lines.

Hand-off
--------

``make handoff`` built every view of both levels and the IR maps, and its
model check passed: the tile's models agree with flat timing within 2.6 ps
on every path across the tile boundary (record M1).

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit 0c9168e, with an empty home, passed
its three steps in 18 minutes while the release run used the same machine.

5 R5, commit c456f39: release 1.1
=================================

R5 was made like R4, from a clean clone of commit c456f39 beside a copy of
the locked limits, into an empty build folder, with
``make -j2 signoff SIGNOFF_FLAGS=--record`` (59 minutes), then
``make handoff``, ``make readme-picture`` and
``make release-excerpts RELEASE_RUN=R5``. Against R4 it adds the M5 pairs
over the SRAM channels, laid after the clock tree (record I1), and the
testbench's check that the match stream is work-conserving, with a directed
case that catches engine mutant 108. The tile's sources are unchanged, and
its layout and figures equal R4's.

.. code-block:: text

   SIGNOFF PASS nfa_tile: 28 passed; not applicable: frozen, macros,
         antenna, rebuilt, levels, record
   SIGNOFF PASS nfa_engine: 29 passed; not applicable: frozen, antenna,
         rebuilt, faults, record

The figures of both levels are listed below.

===============================  ================================  ========================================
Figure                           nfa_tile                          nfa_engine
===============================  ================================  ========================================
Setup slack, SS                  +29.5 ps                          +39.7 ps
Hold slack, FF                   +11.1 ps                          +4.8 ps
Setup slack, TT and FF           +162.3 and +203.6 ps              +174.7 and +230.2 ps
Outline                          127.872 x 62.640 um, 8,009.9 um2  L in 709.344 x 377.190 um, 267,557.5 um2
Placed cells, cell area          28,699, 4,404.9 um2               13,772, 2,288.5 um2
Logic cells at synthesis         25,985                            8,316
Wire length                      239,827 um                        451,966 um
Power at the virus, TT           8.59 mW                           96.1 mW with tiles and SRAMs
IR drop, VSS                     0.27% (1.87 mV)                   1.06% (7.42 mV)
IR drop, VDD                     0.19% (1.32 mV)                   0.85% (5.93 mV)
Port register skew, SS           13.7 ps                           20.5 ps
Router and DRC violations        0 and 0                           0 and 0
Mutants, all and control         30 of 30, 20 of 20                29 of 30, 19 of 20
Coverage, lines and branches     100%, 100%                        99.1%, 99.1%
Bench run time in the simulator  52.1 s                            48.7 s
===============================  ================================  ========================================

The engine's worst setup path is the class read from tile 7's class
register to ``u_registers.response_rdata[20]``, which the straps lengthen
by routing detours (record I1). The tile's bench ran while the engine's
layout flow used the same machine (``make -j2``), and no bench time of R5
was taken on an idle machine.

The gate simulation passed all 22 items, with the same virus figures as R4
(1.000 byte and 1.000 match per cycle, latency 10 cycles, window 4,736.5 to
24,725.5 ns) and the same BIST result.

All own checks passed: flat setup +29.3 ps at SS and hold +4.8 ps at FF;
skew between register pairs 91.8 ps at SS and 60.1 ps at FF (spread midway
59.1 and 40.0 ps); chain hop from tile 3 to 4 +360.0 ps at SS; IR maps of
the eight placements 1.03% at worst (tile 6, VSS, 7.18 mV), SRAM power 2.82
to 2.85 mW; SLVT 0%, tile utilization 52.3% and 58.3%, channels 9.98 um, M8
and M9 supply only; scan shift through all 24 chains, and control outputs
known after reset. ``make handoff`` built every view, and the tile's models
agree with flat timing within 2.2 ps on every path across the tile boundary.

``.ci/run`` on a clean clone of commit d4c582b, with an empty home, passed
its three steps in 21 minutes; its mutant run caught engine mutant 108 as
well.

6 R6, commit 3b4a65c: release 1.2
=================================

R6 was made like R5, from a clean clone of commit 3b4a65c beside a copy of
the locked limits, into an empty build folder, with
``make -j2 signoff SIGNOFF_FLAGS=--record`` (about 2 hours 9 minutes, on a machine
that also built and checked the ECO engine in another clone), then
``make handoff``, ``make readme-picture`` and
``make release-excerpts RELEASE_RUN=R6``. Against R5 it adds the spare
islands of both levels, the two-cycle read-back into ``response_rdata`` with
its monitor, the tree step after the engine's clock tree, slew repair on
the routed engine, and the shared notch procedure and scan swap script
(record S1). The layouts of both levels are byte for byte those that the
trial ECO X4 and the ECO's own runs started from.

.. code-block:: text

   SIGNOFF PASS nfa_tile: 28 passed; not applicable: frozen, macros,
         antenna, rebuilt, levels, record
   SIGNOFF PASS nfa_engine: 29 passed; not applicable: frozen, antenna,
         rebuilt, faults, record

The figures of both levels against R5 are listed below.

===============================  ===================  ===================  =====================  =====================
Figure                           nfa_tile, R5         nfa_tile, R6         nfa_engine, R5         nfa_engine, R6
===============================  ===================  ===================  =====================  =====================
Setup slack, SS                  +29.5 ps             +18.0 ps             +39.7 ps               +27.2 ps
Hold slack, FF                   +11.1 ps             +13.0 ps             +4.8 ps                +11.1 ps
Setup slack, TT and FF           +162.3, +203.6 ps    +155.8, +201.2 ps    +174.7, +230.2 ps      +142.1, +189.7 ps
Placed cells, cell area          28,699, 4,404.9 um2  29,207, 4,417.1 um2  13,772, 2,288.5 um2    13,189, 2,233.3 um2
Spare cells                      none                 330, 39.45 um2       none                   195, 23.31 um2
Logic cells at synthesis         25,985               25,985               8,316                  8,448
Wire length                      239,827 um           240,940 um           451,966 um             448,189 um
Power at the virus, TT           8.59 mW              8.42 mW              96.1 mW                94.8 mW
IR drop, VSS                     0.27% (1.87 mV)      0.20% (1.38 mV)      1.06% (7.42 mV)        1.15% (8.06 mV)
IR drop, VDD                     0.19% (1.32 mV)      0.21% (1.45 mV)      0.85% (5.93 mV)        0.85% (5.95 mV)
Port register skew, SS           13.7 ps              15.8 ps              20.5 ps                26.9 ps
Router and DRC violations        0 and 0              0 and 0              0 and 0                0 and 0
Mutants, all and control         30/30, 20/20         30/30, 20/20         29/30, 19/20           29/30, 19/20
Coverage, lines and branches     100%, 100%           100%, 100%           99.1%, 99.1%           99.1%, 99.1%
Bench run time in the simulator  52.1 s               109.9 s              48.7 s                 118.1 s
===============================  ===================  ===================  =====================  =====================

The engine's worst setup path is now the match stream's ready input into
the match queue's count (``m_axis_tready`` to ``u_queue.count[2]``), and
its worst hold path a spine register into the corner's event register of
tile 6. The engine's synthesized netlist has 132 more logic cells than
R5's, from the same RTL under the constraints with the two-cycle
exception. The benches ran while the other clone's builds and checks used
the machine.

The own checks against R5 are listed below; all passed.

=========================================  =====================  =====================
Own check                                  R5                     R6
=========================================  =====================  =====================
Flat setup slack, SS                       +29.3 ps               +11.2 ps
Flat hold slack, FF                        +4.8 ps                +5.8 ps
Skew between register pairs, SS            91.8 ps                97.9 ps
Skew between register pairs, FF            60.1 ps                69.5 ps
Arrival spread midway, SS and FF           59.1, 40.0 ps          67.9, 49.5 ps
``response_rdata`` setup margin, SS        not checked            +223.1 ps (limit 60)
Chain hop from tile 3 to 4, SS             +360.0 ps              +305.7 ps
IR per placement, worst                    1.03% (tile 6, VSS)    1.02% (tile 6, VSS)
SRAM power                                 2.82 to 2.85 mW        2.82 to 2.85 mW
Longest scan chain                         2,266 flops            2,288 flops
Tile utilization, synthesized and routed   52.3%, 58.3%           52.3%, 58.5%
Read window, captures checked              not checked            346 in 9 runs
=========================================  =====================  =====================

SLVT stays at 0%, tile utilization at 52.3% as synthesized (58.5% routed),
channels at 9.98 um, and M8 and M9 carry supply only. The scan shift passed
through all 24 chains and the control outputs are known after reset in the
RTL and the netlist. ``make handoff`` built every view of both levels, and
the tile's models agree with flat timing within 2.0 ps on every path across
the tile boundary. The engine's picture in the README is R6's layout.

``.ci/run`` on a clean clone of commit 1c1eabe, with an empty home, passed
its three steps in 62 minutes, while the ECO engine's whole sign-off S2 and
its own checks used the same machine; it now also runs the testbench on the
ECO's patched copy.

7 R7, commit 32d16bb: release 1.3
=================================

R7 was made from a clean clone of commit 32d16bb beside a copy of the
locked limits, into an empty build folder, with
``make -j2 signoff SIGNOFF_FLAGS=--record`` (3 hours 23 minutes, while a CI
run and a build of the engine in another clone shared the machine), then
``make handoff``, ``make readme-picture`` and
``make release-excerpts RELEASE_RUN=R7``. It signs off the tile, the base
engine and, after them, the ECO engine ``nfa_engine-halt_seen`` built by
make from the base engine's final layout, then runs the project's own
checks of both levels and of the ECO engine.

.. code-block:: text

   SIGNOFF PASS nfa_tile: 28 passed; not applicable: frozen, macros,
         antenna, rebuilt, levels, record
   SIGNOFF PASS nfa_engine: 29 passed; not applicable: frozen, antenna,
         rebuilt, faults, record
   SIGNOFF PASS nfa_engine-halt_seen: 30 passed; not applicable: antenna,
         rebuilt, faults, record

The tile's and the base engine's final layouts and netlists are byte for
byte R6's, and so are their GDS records but for the time stamps; every
figure of the two levels and of their own checks equals R6's, bench run
times aside (tile 123.8 s, engine 139.9 s). The run wrote the ECO engine's
figures into ``runs/signoff.csv`` for the first time.

The ECO took seven spares of the island ``read_data_0``, 12.4 um from
``response_rdata[5]``: the flop ``flop0`` (the flag), ``nor2_0``
(``served``), ``oai21_0`` (``halt | flag & ~served``), ``nand2_0`` and
``inv_0`` (the flag's D with the core reset), ``inv_1`` (the flag from the
flop's QN) and ``ao21_0`` (the new D of ``response_rdata[5]``). It reads
the nets ``_05337_`` (complement of the check state), ``_05745_``
(complement of a ``STATUS`` read), ``net1013`` (complement of the halt)
and ``net1116`` (complement of the core reset). 14 nets lost their wires
and were routed again, all on M1 to M6, so the masks M1 to M6 and V1 to V5
change against release 1.2; the front end, the contacts, V6 to V8 and M7 to
M9 do not. The base engine and the ECO engine of R7 compare as below.

=====================================  ====================  ====================
Figure                                 Base engine (R7)      ECO engine (R7)
=====================================  ====================  ====================
Setup slack, SS                        +27.2 ps              +27.2 ps
Hold slack, FF                         +11.1 ps              +11.1 ps
Setup slack, TT and FF                 +142.1, +189.7 ps     +141.4, +189.7 ps
Port register skew, SS                 26.9 ps               26.9 ps
IR drop, VSS and VDD                   1.15%, 0.85%          1.15%, 0.85%
Power at the virus, TT                 94.8 mW               94.8 mW
Placed cells, cell area                13,189, 2,233.3 um2   13,189, 2,233.3 um2
Wire length                            448,189 um            448,318 um
Timed endpoints                        16,548                16,550
Cells added, removed, moved, resized   \-                    0, 0, 0, 0
Nets rerouted                          \-                    14, on M1 to M6
``[frozen]`` changes                   \-                    0 in every item
Router and DRC violations              0 and 0               0 and 0
Mutants, all and control               29/30, 19/20          29/30, 19/20
Coverage, lines and branches           99.1%, 99.1%          99.1%, 99.1%
Bench run time in the simulator        139.9 s               114.9 s
=====================================  ====================  ====================

The ``[frozen]`` items are ``base_layers`` (cells, places and fill),
``pins``, ``pin_order``, ``outline``, ``clock_tree`` and the layers V6,
M7, V7, M8, V8 and M9. ``equiv`` proved the ECO netlist equal to the
patched RTL synthesized again, and ``rtl``, the bench and the gate
simulation ran on the patched copy.

The ECO engine's own checks (``make own-checks-eco``) all passed, with the
figures of the base engine in brackets: flat setup +9.3 ps at SS (+11.2)
and hold +6.5 ps at FF (+5.8) with the eight tiles; skew between register
pairs 97.9 ps at SS (97.9) and 69.6 ps at FF (69.5); the ``response_rdata``
margin +198.3 ps at ``response_rdata[5]`` (+223.1 ps at
``response_rdata[0]``), against 60 ps; scan shift through all 20 chains of
the ECO netlist; control outputs known after reset in the patched RTL and
the ECO netlist (367 samples each); and the read window on the patched
sources in all nine runs (346 captures). ``make handoff`` built every view
of both levels and of the ECO engine; the ECO engine's abstract is the same
as the base engine's, and the tile's models agree with flat timing within
2.0 ps on every path across the tile boundary. The engine's picture in the
README is R7's base engine.

``.ci/run`` on a clean clone of commit 3fd1c8b, with an empty home, passed
its three steps in 70 minutes, while R7 used the same machine; on commit
3025550, which brought the documents to release 1.3, it passed them in 46
minutes.

8 R8: release 1.4
=================

R8 signs off all five configurations: the 1.0 GHz tile, engine and ECO
engine, and the 1.1 GHz grade's tile and engine. It ran in two clean clones
beside a copy of the locked limits, each into an empty build folder, side
by side on one machine:

* the 1.0 GHz part from commit 66357db, with
  ``make -j2 signoff-1000 SIGNOFF_FLAGS=--record`` (4 hours, sharing the
  machine with the grade's run and its trials), then
  ``make handoff-views handoff-ir handoff-eco``;
* the grade from commit a2761c3, with
  ``make -j2 signoff-1100 SIGNOFF_FLAGS=--record`` (3 hours 12 minutes to
  the end of the engine's sign-off), then the grade's own checks with
  ``make -k GRADE=1100 own-checks-grade`` and ``make GRADE=1100 handoff``.

The commits from 66357db to a2761c3 change only the grade's settings,
scripts that act under them, the make rule of the patched copy's sources
and documents. A third clean clone of a2761c3 built the 1.0 GHz tile,
engine and ECO engine again (``make -j2 all engine-eco``): their synthesized
netlists, final DEF and netlists, the ECO's DEF and netlist and the tile's
views are byte for byte those of the 66357db run, and their GDS, compared
record by record with the time stamps masked, are the same. The 66357db
run's layouts in turn are byte for byte those from which R7's figures were
rebuilt (record GT1 to GE3, section 4), so the 1.0 GHz part is release 1.3's.

.. code-block:: text

   SIGNOFF PASS nfa_tile: 28 passed; not applicable: frozen, macros,
         antenna, rebuilt, levels, record
   SIGNOFF PASS nfa_engine: 29 passed; not applicable: frozen, antenna,
         rebuilt, faults, record
   SIGNOFF PASS nfa_engine-halt_seen: 30 passed; not applicable: antenna,
         rebuilt, faults, record
   SIGNOFF PASS nfa_tile-1100: 28 passed; not applicable: frozen, macros,
         antenna, rebuilt, levels, record
   SIGNOFF PASS nfa_engine-1100: 29 passed; not applicable: frozen,
         antenna, rebuilt, faults, record

Every figure of the 1.0 GHz part and of its own checks equals R7's, bench
run times aside (tile 90.9 s, engine 112.6 s, ECO engine 129.7 s), and its
rows in ``runs/signoff.csv`` are unchanged. The grade's rows are R8's.

The grade's engine was synthesized against the R8 tile's timing view and
is a new layout, not G10's (record G8 to G10). The grade against release
1.3:

=========================================  =====================  =====================
Figure                                     1.0 GHz part, R8 (R7)  1.1 GHz grade, R8
=========================================  =====================  =====================
Tile setup at SS, hold at FF               +18.0 / +13.0 ps       +24.9 / +8.7 ps
Engine setup at SS, hold at FF             +27.2 / +11.1 ps       +45.6 / +6.2 ps
Engine setup at TT and FF                  +142.1 / +189.7 ps     +120.7 / +161.1 ps
Flat setup at SS, hold at FF               +11.2 / +5.8 ps        +24.9 / +6.5 ps
Skew of clk register pairs, SS             97.9 / 89.9 ps         86.9 / 86.1 ps
(setup / hold)
Skew of clk register pairs, FF             69.5 / 57.9 ps         59.4 / 57.8 ps
Skew of pclk register pairs, SS            13.3 / 11.4 ps         122.6 / 124.5 ps
Top registers' mean insertion, SS          489 ps (flow)          555.2 ps (sign-off)
Tile mean insertion, SS                    175.0 ps               170.4 ps
SLVT share, tile / top / all levels        0% / 0% / 0%           5.7% / 0.9% / 5.4%
LVT share, tile / top                      5.2% / 17.0%           10.8% / 20.2%
Tile IR drop, VDD / VSS                    0.21% / 0.20%          0.23% / 0.23%
Engine IR drop, VSS / VDD                  1.15% / 0.85%          1.19% / 0.93%
IR drop per placement, worst               1.02% (tile 6, VSS)    1.18% (tile 6, VSS,
                                                                  8.27 mV)
SRAM power as counted                      2.82 to 2.85 mW        3.09 mW each
Power at the virus, tile / engine          8.42 / 94.8 mW         9.97 / 110.7 mW
Tile cells, cell area                      29,207, 4,417.1 um2    29,562, 4,443.1 um2
Top cells, cell area                       13,189, 2,233.3 um2    15,776, 2,507.6 um2
Tile utilization as synthesized            52.3%                  52.3%
Mutants, tile / engine                     100% / 96.7%           100% / 96.7%
Coverage, engine lines / branches          99.1% / 99.1%          99.1% / 99.1%
Levels                                     tile's report PASS     nfa_tile-1100's PASS
=========================================  =====================  =====================

The grade's own checks (``build/own-1100``) passed but for two:

* ``check-flat-timing`` fails on ``pclk``: the skew between its register
  pairs at SS is 122.6 ps for setup and 124.5 ps for hold against 100 ps
  (69.2 and 70.9 ps at FF). The earliest register is ``u_apb.state[1]``
  at 86.2 ps, the latest ``u_apb.request_addr[5]``, behind the APB hold
  gate, at 204.3 ps. Commit 0876fb7 gave the tree builder ``pclk``'s net and
  the gated net in one list, and the builder does not balance a gated
  branch against a free one. Every ``clk`` figure of the check passes:
  setup +24.9 ps at SS, hold +6.5 ps at FF, skew 86.9 ps at SS.
* ``check-grade-floorplan`` finds one of the engine's 195 spare cells on
  another cell: ``spare_halt_0_flop1`` is SDFHx2 in the grade and SDFHx1 in
  the 1.0 GHz engine. The repair at placement sized it up; the flop drives
  the top's scan chain on to a spine register of tile 3. Outlines, all 278
  and 177 pins, supply wires, every macro and tap place and the other
  spare cells are the same.

Scan shift passed on all chains of both levels, the control outputs were
known after reset, every run of both levels' sign-off ran at the 908 ps
bench clock (194 of 194 runs of the tile, 183 of 183 of the engine), the
SRAMs were counted at 3.09 mW each, the IR map of every placement is within
2.4% (worst 1.18%), the tile's synthesized cells fill 52.3% of the kept
core, the channels are 9.98 um and M8 and M9 carry supply only.


9 R9, commit c97d6db: release 1.4
=================================

R9 signs off all five configurations from one clean clone of commit
c97d6db, beside a copy of the locked limits, into an empty build folder,
with ``make -j3 signoff SIGNOFF_FLAGS=--record`` started at 06:42. The
machine ran out of memory twice under it, and the kernel stopped a sign-off
each time:

* at 07:04, with a CI run on the same machine, the 1.0 GHz tile's sign-off;
  make then started nothing new, and its grade half went on;
* at 08:18, with three engine sign-offs at once (the 1.0 GHz engine, the
  ECO engine and the grade's engine, each holding up to 10 GB), the ECO
  engine's and the grade engine's.

Each stopped step was then run by hand in the same clone, as its make
recipe runs it: ``make -j2 signoff-1000 SIGNOFF_FLAGS=--record`` (the 1.0
GHz layout flow from the clock tree on, where the first make had stopped,
the tile's and the engine's sign-off), ``signoff run
signoff/nfa_engine-1100.toml --record`` and ``signoff run
signoff/nfa_engine-halt_seen.toml --record``, then the own checks
(``make own-checks``, ``make own-checks-eco``, and ``make -k GRADE=1100
own-checks-grade`` with the recipe's second line, the read window and the
RTL's control outputs, after it), then ``make handoff``. The grade tile's
sign-off is the first make's. Commit ca2a383 after R9 makes the ECO
engine's sign-off wait for the base engine's again, so that no more than
two engine sign-offs run at once.

.. code-block:: text

   SIGNOFF PASS nfa_tile: 28 passed; not applicable: frozen, macros,
         antenna, rebuilt, levels, record
   SIGNOFF PASS nfa_engine: 29 passed; not applicable: frozen, antenna,
         rebuilt, faults, record
   SIGNOFF PASS nfa_engine-halt_seen: 30 passed; not applicable: antenna,
         rebuilt, faults, record
   SIGNOFF PASS nfa_tile-1100: 28 passed; not applicable: frozen, macros,
         antenna, rebuilt, levels, record
   SIGNOFF PASS nfa_engine-1100: 29 passed; not applicable: frozen,
         antenna, rebuilt, faults, record

The 1.0 GHz part is byte for byte R8's: the synthesized netlists, final
DEF and netlists of the tile and the engine, the tile's views, the ECO's
synthesized netlist, DEF and netlist, and the three GDS record by record
with the time stamps masked. Every figure of its three sign-offs equals
R8's but the bench run times (tile 87.3 s, engine 71.4 s, ECO engine
132.3 s), and its own checks give R8's figures. The grade's tile is byte
for byte R8's, and so are its figures but the bench run time (82.1 s). The
grade's engine differs from the detailed placement on: it keeps the spare
flops at their size (commit fa6b4eb) and builds ``pclk``'s gated trees
first (commit c905a40); its layout is G12's (record G8 to G12).

=========================================  =====================  =====================
Figure                                     1.1 GHz grade, R8      1.1 GHz grade, R9
=========================================  =====================  =====================
Tile setup at SS, hold at FF               +24.9 / +8.7 ps        +24.9 / +8.7 ps
Engine setup at SS, hold at FF             +45.6 / +6.2 ps        +9.2 / +8.6 ps
Engine setup at TT and FF                  +120.7 / +161.1 ps     +95.0 / +143.8 ps
Worst engine setup path                    ``m_axis_tready`` to   ``m_axis_tready`` to
                                           ``count[2]``           ``count[4]``
Flat setup at SS, hold at FF               +24.9 / +6.5 ps        **-4.4** / +8.6 ps
Skew of clk register pairs, SS             86.9 / 86.1 ps         90.6 / 86.2 ps
(setup / hold)
Skew of clk register pairs, FF             59.4 / 57.8 ps         56.7 / 62.2 ps
Skew of pclk register pairs, SS            122.6 / 124.5 ps       14.0 / 15.5 ps
Skew of pclk register pairs, FF            69.2 / 70.9 ps         10.4 / 11.5 ps
Top registers' mean insertion, SS          555.2 ps               559.8 ps
SLVT share, tile / top / all levels        5.7% / 0.9% / 5.4%     5.7% / 2.1% / 5.5%
LVT share, tile / top                      10.8% / 20.2%          10.8% / 22.4%
Tile IR drop, VDD / VSS                    0.23% / 0.23%          0.23% / 0.23%
Engine IR drop, VSS / VDD                  1.19% / 0.93%          1.21% / 0.93%
IR drop per placement, worst               1.18% (tile 6, VSS)    1.18% (tile 6, VSS,
                                                                  8.27 mV)
SRAM power as counted                      3.09 mW each           3.09 mW each
Power at the virus, tile / engine          9.97 / 110.7 mW        9.97 / 110.6 mW
Top cells, cell area                       15,776, 2,507.6 um2    15,898, 2,450.9 um2
Spare cells as in 1.0 GHz                  194 of 195             195 of 195
Mutants, engine all / control              96.7% / 95%            96.7% / 95%
Coverage, engine lines / branches          99.1% / 99.1%          99.1% / 99.1%
Levels                                     nfa_tile-1100's PASS   nfa_tile-1100's PASS
=========================================  =====================  =====================

The grade's own checks (``build/own-1100``) passed but for one:
``check-flat-timing`` reads ``m_axis_tready`` to ``u_queue.count[4]`` at
-4.4 ps at SS in the functional mode, where the grade engine's own sign-off
reads +9.2 ps. The flat check refers the input's 550 ps budget to the mean
``clk`` arrival over both levels' registers (608.0 ps), 7.3 ps later than
the top's alone in the engine's timing (600.7 ps), and reads the path 6.5
ps longer. The path runs through the input buffer, an SLVT BUFx2 and an RVT
HB1xp67 hold cell (33.7 ps at SS) that the routed ECO kept for
``m_axis_tready``'s hold at FF, then five SLVT gates. Every other flat
figure passes: hold +8.6 ps at FF, ``clk`` pair skew 90.6 ps at SS,
``pclk`` pair skew 14.0 ps at SS (R8's miss closed), the read-data margin
+203.5 ps. ``check-grade-floorplan`` passes: outlines, all 278 and 177 pins,
supply wires, macro and tap places and all 195 and 330 spare cells as in
the 1.0 GHz part (R8's spare-cell miss closed).

Scan shift passed on the 4 and 20 chains, the control outputs were known
after reset on the RTL and the netlist (367 samples each), the read window
held in its nine runs at the 908 ps bench clock (352 captures), every run
of both levels' sign-off ran at the 908 ps bench clock (205 of 205 runs of
the tile, 183 of 183 of the engine, stopped mutant runs counted by their
command line), the SRAMs were counted at 3.09 mW each, the IR map of every
placement is within 2.4% (worst 1.18%), the tile's synthesized cells fill
52.3% of the kept core, the channels are 9.98 um and M8 and M9 carry supply
only.

The 1.0 GHz part's own checks give R8's figures: flat setup +11.2 ps at
SS and hold +5.8 ps at FF, ``clk`` pair skew 97.9 ps at SS, read-data
margin +223.1 ps, IR per placement 1.02% at worst; the ECO engine's flat
+9.3 / +6.5 ps, skew 97.9 ps, ``response_rdata[5]`` +198.3 ps, scan shift
through its 20 chains, known control outputs (367 samples) and the read
window (346 captures). ``make handoff`` then built the views of all three
1.0 GHz levels and of the grade (``build/handoff-1100``); the tile models
agree with flat timing within 2.0 ps on the 1.0 GHz engine and 1.9 ps on
the grade's, on every path across the tile boundary.

The grade's second own-check line was first given by hand twice wrongly:
once without its runs' bench clock argument, into the grade's folder, and
once without the grade's setting, which ran the patched testbench on the
1.0 GHz sources into the 1.0 GHz part's folder, where three runs failed
their ``HALT_SEEN`` checks and the check still passed, since the simulator
exits 0 after a testbench failure. Those logs were removed, and both parts'
read window and RTL control outputs ran again as their recipes give them;
every run of both passes its testbench (1.0 GHz part: 346 captures). The
check's weakness is mended in commit a70d43f, with a case that fails.

``.ci/run`` on a clean clone of commit ca2a383 passed its three steps
(ci-function, ci-flow, ci-early) in 2 hours 14 minutes, at a lower
priority beside R9's last sign-offs and the trial G13; a first CI run
beside R9 was stopped by hand after the first out-of-memory stop. The
commits after ca2a383 change the read window check and the grade's routed
ECO, which CI does not run, and documents and records.


10 R10, commit a4d1d71: release 1.4
===================================

R10 signs off all five configurations from one clean clone of commit
a4d1d71, beside a copy of the locked limits, into an empty build folder on
a new machine, with ``make -j3 signoff SIGNOFF_FLAGS=--record`` started at
23:58. It ran through without a stop in 2 hours 18 minutes, own checks of
both parts included, and ``make -j3 handoff`` followed. Against R9 it
carries the testbench's reset sweep over every ``clk`` cycle of a
core-side write (commit a4d1d71) and the grade engine's routed ECO with
faster hold cells (commit bc1d8fe, the layout of G13).

.. code-block:: text

   SIGNOFF PASS nfa_tile: 28 passed; not applicable: frozen, macros,
         antenna, rebuilt, levels, record
   SIGNOFF PASS nfa_engine: 29 passed; not applicable: frozen, antenna,
         rebuilt, faults, record
   SIGNOFF PASS nfa_engine-halt_seen: 30 passed; not applicable: antenna,
         rebuilt, faults, record
   SIGNOFF PASS nfa_tile-1100: 28 passed; not applicable: frozen, macros,
         antenna, rebuilt, levels, record
   SIGNOFF PASS nfa_engine-1100: 29 passed; not applicable: frozen,
         antenna, rebuilt, faults, record

R9's build folder is not on this machine, so no file was compared byte for
byte with R9's. The excerpts of ``runs/excerpts`` were written again from
R10 and compared line by line with R9's: those of the 1.0 GHz part and of
the grade tile are R9's in every line but the bench's run time and longest
run and the read window's captures in ``+test=both_resets``, down to the
slacks, the IR drops and their worst nodes and the wire lengths per layer.

The sweep runs in every bench of the five sign-offs, on the RTL, the
synthesized and final netlists and the mutants. ``+test=both_resets`` now
asserts each of the three reset kinds in each of the 73 ``clk`` cycles from
the write's setup cycle to past its completion (219 sweep points, 47
before), and takes 36,811 cycles (14,784 in R9; 42,138 at the grade's
908 ps bench clock). Every run passed. The eleven runs took 60.6 to 65.9 s
of the simulator's time in the five sign-offs, against the aim of 40 s
(``bench-run-time``). The read window saw 364 captures in that run (79 in
R9), 631 in all (346), and 392 at the grade's clock (659 in all).

===========================================  =====================  =====================
Figure                                       1.1 GHz grade, R9      1.1 GHz grade, R10
===========================================  =====================  =====================
Engine setup at SS, hold at FF               +9.2 / +8.6 ps         +14.5 / +8.6 ps
Engine setup at TT and FF                    +95.0 / +143.8 ps      +101.7 / +147.7 ps
Worst engine setup path                      ``m_axis_tready`` to   ``m_axis_tready`` to
                                             ``count[4]``           the queue's output
                                                                    clock gate
Flat setup at SS, hold at FF                 **-4.4** / +8.6 ps     +7.4 / +8.6 ps
Flat setup at FF                             +139.5 ps              +143.8 ps
Skew of clk register pairs, SS               90.6 / 86.2 ps         90.6 / 86.2 ps
(setup / hold)
Skew of pclk register pairs, SS              14.0 / 15.5 ps         14.0 / 15.5 ps
SLVT cells of the top, share                 331, 2.1%              339, 2.1%
Engine IR drop, VSS / VDD                    1.21% / 0.93%          1.21% / 0.93%
Power at the virus, engine                   110.6 mW               110.6 mW
Top cells, cell area                         15,898, 2,450.9 um2    15,898, 2,450.9 um2
===========================================  =====================  =====================

The grade's own checks all pass. Flat timing reads +7.4 ps at SS and +8.6
ps of hold at FF, so R9's miss (``grade-flat-setup``) is closed: the routed
ECO lets the stream input's hold cells take a faster twin down to 10 ps of
hold, and the grade engine gives G13's timing figures. The other own checks
give R9's figures: the read-data margin +203.5 ps, IR per placement 1.18%
at worst (tile 6, VSS, 8.27 mV), SRAMs 3.09 mW each, scan shift through the
4 and 20 chains, 367 samples with known control outputs on the RTL and the
netlist, every run at the 908 ps bench clock (205 of 205 of the tile, 183
of 183 of the engine), and the floorplan, pins, supply wires and all 195
and 330 spare cells as in the 1.0 GHz part. The 1.0 GHz part's own checks
give R9's figures (flat +11.2 / +5.8 ps, ECO engine +9.3 / +6.5 ps,
read-data margin +223.1 and +198.3 ps, IR per placement 1.02%).

``make handoff`` built the views of all three 1.0 GHz levels and of the
grade. The tile models agree with flat timing within 2.0 ps on the 1.0 GHz
engine and 1.9 ps on the grade's, on every path across the tile boundary.
The grade's report lists a worst setup path over all paths that differs by
10.2 ps at SS: with the models it is the stream input into the queue's
output clock gate (21.1 ps), and flat it is a state update inside tile 2
(10.9 ps), two different paths that the report lists for information.

``.ci/run`` on a clean clone of commit a4d1d71 passed its three steps
(ci-function, ci-flow, ci-early) in 34 minutes, at a lower priority while
R10 built its layouts. The commits after a4d1d71 change documents and
records only.
