# Snaefell-NFA

Snaefell-NFA is the bit-parallel regular-expression engine of a DPI SmartNIC.
It scans one packet byte per cycle at 1.0 GHz (8 Gb/s) against rules compiled
offline into position automata, and reports every match as a 64-bit event on
an AXI4-Stream. It is built in ASAP7 as two hardened levels: the tile
`nfa_tile` (262 states, eight follow links, four counted-repetition units,
a match encoder) is placed eight times in the top `nfa_engine`, an L around
the corner of the packet buffer with eight class SRAMs, the width converter,
the match merge and queue, APB configuration and memory BIST.

![Engine layout](doc/images/nfa_engine.png)

**Release 1.1 is the design and flow of commit c456f39.** Both levels give
SIGNOFF PASS in the release run R5, a `make signoff SIGNOFF_FLAGS=--record`
from a clean checkout of that commit, and every project check passes on its
layouts. `make handoff` then built every hand-off view from them. Later
commits add documents, run records and report excerpts, and set the
excerpt target's default run to R5. The RTL is frozen at commit 645323c.
Against release 1.0 (commit 0c9168e, run R4), release 1.1 lays M5 straps
over the engine's SRAM channels and adds a testbench check that the match
stream is work-conserving.

## Targets and results

Every figure below comes from the release run R5 unless its run says
otherwise; [runs/index.rst](runs/index.rst) describes each run, and
[runs/release.rst](runs/release.rst) the release runs. Setup slack is at SS
and hold slack at FF. Own checks are the project's checks of the final
layouts (`make own-checks`), run by `make signoff` after the sign-off of
both levels.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, tile | 1.0 ns, slack 0 or more | setup slack +29.5 ps | R5 |
| Core clock at SS, engine | 1.0 ns, slack 0 or more | setup slack +39.7 ps | R5 |
| Hold, tile / engine | slack 0 or more, 8 ps uncertainty | +11.1 ps / +4.8 ps at FF | R5 |
| Flat timing over both levels | slack 0 or more | setup +29.3 ps at SS, hold +4.8 ps at FF | R5, own checks |
| Skew between register pairs of both levels | 100 ps | 91.8 ps at SS, 60.1 ps at FF (arrival spread midway 59.1 and 40.0 ps, for information) | R5, own checks |
| Stream and APB port budgets | 400 ps, 550 ps, 5 ns | met in sign-off's timing of both modes | R5 |
| Throughput under the power virus | 0.995 byte/cycle | 1.000, also on the final netlist | R5 |
| Match latency | 12 cycles | 10 as the testbench counts, from the beat's acceptance (9 from the byte's issue) | R5 |
| Tile outline | 8,300 um2 | 127.872 x 62.640 um, 8,009.9 um2 | R5 |
| Engine outline | 277,000 um2 | L in a 709.344 x 377.190 um box, 267,557.5 um2 | R5 |
| Tile utilization | 52% | 52.3% as synthesized, 58.3% routed | R5, own checks |
| Channels between tiles | 10 um | 9.98 um | R5, own checks |
| SLVT share | 28% | 0% (LVT 5.3% in the tile, 24.1% at the top) | R5, own checks |
| Routing layers | tile M1-M6, top M1-M7, M8-M9 supply only | met | R5 |
| Tile IR drop, own share | 0.8% (aim 0.64%) | VSS 0.27% (1.87 mV), VDD 0.19% | R5 |
| Engine IR drop, own share | 1.6% (aim 1.28%) | VSS 1.06% (7.42 mV), VDD 0.85% (5.93 mV) | R5 |
| IR drop per placement, both levels | 2.4% at virus power (3% at 1.25x) | 1.03% at worst (tile 6, VSS, 7.18 mV), 1.28% at 1.25 times | R5, own checks |
| SRAM power as counted | 2.0 mW or more | 2.82 to 2.85 mW | R5, own checks |
| Power at the power virus (TT) | none | 8.59 mW a tile, 96.1 mW the engine with its tiles and SRAMs | R5 |
| Tile cells, first synthesis | 26,000 (estimate) | 25,985 logic cells at 262 states | T6 |
| Top cells | 14,000 (estimate, corrected) | 8,316 cells without buffers and ties | R5 |
| Scan chains | 2,300 flops | 2,266 at most, 20 chains | R5, own checks |
| Mutants caught, tile / engine | 85% and 70% | 100% and 100% / 96.7% and 95% | R5 |
| Coverage, tile / engine | 90% of lines and branches | 100% / 99.1% of lines and 99.1% of branches | R5 |
| DRC and router violations | 0 | 0 at both levels | R5 |
| Tile models against flat timing | 10 ps | 2.2 ps at most on paths across the tile boundary | R5, `make handoff` |

The mutants drawn by the sign-off command are caught as below. The
survivors of the engine and the reason why no test catches each are written
in [signoff/nfa_engine.toml](signoff/nfa_engine.toml).

| Level | All modules | Control logic | Survivors |
|---|---|---|---|
| `nfa_tile` | 30 of 30 (100%, bar 85%) | 20 of 20 (100%, bar 70%) | none |
| `nfa_engine` | 29 of 30 (96.7%) | 19 of 20 (95%) | 5: a BIST element compare held at 1, equivalent; 103: a repetition counter's reset value, equivalent, since it is reloaded before it is read |

## Status

Closed:

- Both levels, with SIGNOFF PASS at sign-off's full set of checks in R5:
  timing in both modes at SS, TT and FF, electrical rules, routing, DRC, LVS,
  equivalence, crossings, power and static IR drop at the power virus,
  gate simulation of the synthesized and final netlists, coverage and
  mutants, the tile's planted fault, the engine's levels check on the
  tile's passing report, and the recorded figures in
  [runs/signoff.csv](runs/signoff.csv).
- The project's own checks on the release layouts: flat timing and skew over
  both levels, the IR map of every placement, SRAM power, SLVT share,
  utilization, channels, supply layers, scan shift through every chain and
  control outputs known after reset.
- The hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF,
  netlists, SPEF, SDC of both modes, pin order, IR maps) and the comparison
  of the tile's timing models with flat timing, as listed in
  [doc/integration.rst](doc/integration.rst).
- The power-virus IR aim of 20% below each level's share on both rails of
  both levels (tile 0.27% against 0.64%, engine 1.06% against 1.28%), and
  the sum of both levels at every placement (1.03% at worst against 2.4%).
  The engine's hot spots were large clock buffers in the channels beside the
  SRAMs, far along thin rails from an M5 strap; M5 pairs at half the pitch,
  laid after the clock tree, took its VSS drop from 1.36% to 1.06%. They
  lengthen the engine's worst setup path (+68.3 to +39.7 ps, the class read
  from tile 7) and leave flat setup and skew as they were (record I1).
- Every engine mutant is caught or shown equivalent: 108 (a tile's event
  register loaded a cycle late behind a full skid buffer) fails the check
  that the match stream is work-conserving while the host is ready, which
  the interface document states.

Open, each in [signoff/pending](signoff/pending) or below:

- The testbench's eleven runs take 38.9 to 54.6 s together in the sign-off's
  simulator, depending on machine load, against the 40 s aim: 52.1 s in the
  tile's and 48.7 s in the engine's sign-off of R5 (`bench-run-time`). About
  a third of the cycles are configuration, at about 17.8 clock cycles a word in
  the frozen RTL's request handshake.
- Weaknesses, none of them a failing check: the DRC deck runs on a sample of
  windows and does not judge markers in rules that the kit's own blocks
  break; the SRAM has a typical-only timing view, so its arcs at SS and FF
  are estimates; the engine's drop at each tile pin is rebuilt from the
  engine run's segment currents, and where several current directions fit,
  the worst is taken; the skew between register pairs at SS, 91.8 ps,
  leaves 8.2 ps to the 100 ps target over the engine's deep clock tree
  (record K1), and hold at FF is +4.8 ps at the engine and in flat timing;
  the work-conservation check judges only while the host has been ready
  since the stream was last idle and no halt can have occurred, so it does
  not judge the runs with back-pressure, and the directed case that
  catches mutant 108 is timed to the present event buffers; the top's scan
  chains are stitched by placement, not by clock leaf; the tile and engine
  flows keep two copies of the scan swap script.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the sign-off command on both levels for the function checks (design
description, testbench, coverage and mutants), the tile's flow through
placement with its equivalence proof and floorplan checks, and the early
constraint checks of the placed tile and the synthesized top. `make` builds
both levels to GDS, `make signoff` runs the whole sign-off of both levels and
the project's own checks (`make own-checks`), and `make handoff` builds the
hand-off views in `build/handoff/` from the signed-off layouts.

The project needs the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`, OpenROAD, KLayout with its Python module,
Verilator, and the sign-off command `signoff`, which judges both levels; only
its SIGNOFF PASS counts as signed off. The synthesis, layout, simulation and
equivalence tools, their versions and the step each runs are listed in
[tools/README.rst](tools/README.rst). `build/` may be a link to a folder
elsewhere; nothing in it is committed.

## Documents

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | design, floorplan, clocking, budgets, power virus, targets |
| [doc/interface.rst](doc/interface.rst) | ports, registers and the outcome where requests meet |
| [doc/design_review.rst](doc/design_review.rst) | review findings with the test that covers each |
| [doc/integration.rst](doc/integration.rst) | integration notes, hand-off views, pin order, what was run |
| [runs/index.rst](runs/index.rst) | run table and run records |
| [runs/excerpts/](runs/excerpts/) | short excerpts of the release run's sign-off and own-check reports |
