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

**Release 1.2 is the design and flow of commit 3b4a65c.** Both levels give
SIGNOFF PASS in the release run R6, a `make signoff SIGNOFF_FLAGS=--record`
from a clean checkout of that commit, and every project check passes on its
layouts. `make handoff` then built every hand-off view from them. Against
release 1.1 (commit c456f39, run R5), release 1.2 keeps the RTL (frozen at
commit 645323c) and adds islands of spare cells to both levels for fixes in
metal only, a two-cycle setup on the class and tile read-back into
`response_rdata` with a monitor that checks it, and a step that evens out
the engine's clock tree after it is built. Later commits add the ECO's
make rules, sign-off configuration, hand-off and CI steps, the excerpt
script's ECO part, and documents; a clean build of commit 44c99d4 gave both
levels' final layouts byte for byte as R6 built them.

**Release 1.3 is not yet released.** It is release 1.2's routed engine with
one metal-only ECO that adds `STATUS.HALT_SEEN` from spare cells
(`flow/engine/eco_halt_seen.tcl`, the patch `eco/halt_seen.patch` and the
sign-off configuration `nfa_engine-halt_seen`). Its code is complete from
commit 44c99d4 on, and `make signoff` signs off the ECO after both base
levels. Its own sign-off run S2 and its release run are listed under Status.

## Targets and results

Every figure below comes from the release run R6 of release 1.2 unless its
run says otherwise; [runs/index.rst](runs/index.rst) describes each run, and
[runs/release.rst](runs/release.rst) the release runs. Setup slack is at SS
and hold slack at FF. Own checks are the project's checks of the final
layouts (`make own-checks`), run by `make signoff` after the sign-off of
both levels.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, tile | 1.0 ns, slack 0 or more | setup slack +18.0 ps | R6 |
| Core clock at SS, engine | 1.0 ns, slack 0 or more | setup slack +27.2 ps | R6 |
| Hold, tile / engine | slack 0 or more, 8 ps uncertainty | +13.0 ps / +11.1 ps at FF | R6 |
| Flat timing over both levels | slack 0 or more | setup +11.2 ps at SS, hold +5.8 ps at FF | R6, own checks |
| Skew between register pairs of both levels | 100 ps | 97.9 ps at SS, 69.5 ps at FF (arrival spread midway 67.9 and 49.5 ps, for information) | R6, own checks |
| Read-data margin for the ECO | 60 ps at SS on every `response_rdata` endpoint | +223.1 ps at worst | R6, own checks |
| Stream and APB port budgets | 400 ps, 550 ps, 5 ns | met in sign-off's timing of both modes | R6 |
| Throughput under the power virus | 0.995 byte/cycle | 1.000, also on the final netlist | R6 |
| Match latency | 12 cycles | 10 as the testbench counts, from the beat's acceptance (9 from the byte's issue) | R6 |
| Tile outline | 8,010 um2 | 127.872 x 62.640 um, 8,009.9 um2 | R6 |
| Engine outline | 267,558 um2 | L in a 709.344 x 377.190 um box, 267,557.5 um2 | R6 |
| Tile utilization | 52% | 52.3% as synthesized, 58.5% routed | R6, own checks |
| Spare cells | about 1% of each level's cell area | tile 22 islands, 330 cells, 39.45 um2 (0.89%); engine 13 islands, 195 cells, 23.31 um2 (1.04%) | R6 |
| Channels between tiles | 10 um | 9.98 um | R6, own checks |
| SLVT share | 28% | 0% (LVT 5.2% in the tile, 17.0% at the top) | R6, own checks |
| Routing layers | tile M1-M6, top M1-M7, M8-M9 supply only | met | R6 |
| Tile IR drop, own share | 0.8% (aim 0.64%) | VDD 0.21% (1.45 mV), VSS 0.20% (1.38 mV) | R6 |
| Engine IR drop, own share | 1.6% (aim 1.28%) | VSS 1.15% (8.06 mV), VDD 0.85% (5.95 mV) | R6 |
| IR drop per placement, both levels | 2.4% at virus power (3% at 1.25x) | 1.02% at worst (tile 6, VSS, 7.13 mV), 1.27% at 1.25 times | R6, own checks |
| SRAM power as counted | 2.0 mW or more | 2.82 to 2.85 mW | R6, own checks |
| Power at the power virus (TT) | none | 8.42 mW a tile, 94.8 mW the engine with its tiles and SRAMs | R6 |
| Tile cells, first synthesis | 26,000 (estimate) | 25,985 logic cells at 262 states | T6 |
| Top cells | 14,000 (estimate, corrected) | 8,448 cells without buffers and ties | R6 |
| Scan chains | 2,300 flops | 2,288 at most, 20 chains | R6, own checks |
| Mutants caught, tile / engine | 85% and 70% | 100% and 100% / 96.7% and 95% | R6 |
| Coverage, tile / engine | 90% of lines and branches | 100% / 99.1% of lines and 99.1% of branches | R6 |
| DRC and router violations | 0 | 0 at both levels | R6 |
| Tile models against flat timing | 10 ps | 2.0 ps at most on paths across the tile boundary | R6, `make handoff` |

The mutants drawn by the sign-off command are caught as below. The
survivors of the engine and the reason why no test catches each are written
in [signoff/nfa_engine.toml](signoff/nfa_engine.toml).

| Level | All modules | Control logic | Survivors |
|---|---|---|---|
| `nfa_tile` | 30 of 30 (100%, bar 85%) | 20 of 20 (100%, bar 70%) | none |
| `nfa_engine` | 29 of 30 (96.7%) | 19 of 20 (95%) | 5: a BIST element compare held at 1, equivalent; 103: a repetition counter's reset value, equivalent, since it is reloaded before it is read |

## Status

Closed in release 1.2:

- Both levels, with SIGNOFF PASS at sign-off's full set of checks in R6:
  timing in both modes at SS, TT and FF, electrical rules, routing, DRC, LVS,
  equivalence, crossings, power and static IR drop at the power virus,
  gate simulation of the synthesized and final netlists, coverage and
  mutants, the tile's planted fault, the engine's levels check on the
  tile's passing report, and the recorded figures in
  [runs/signoff.csv](runs/signoff.csv).
- The project's own checks on the release layouts: flat timing and skew over
  both levels, the read-data margin, the IR map of every placement, SRAM
  power, SLVT share, utilization, channels, supply layers, scan shift through
  every chain, control outputs known after reset, and the read window of the
  two-cycle read-back in the nine testbench runs that read class or tile
  words (346 captures).
- The hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF,
  netlists, SPEF, SDC of both modes, pin order, IR maps) and the comparison
  of the tile's timing models with flat timing, as listed in
  [doc/integration.rst](doc/integration.rst).
- Spare cells at both levels, placed by `flow/spares.tcl` beside the update,
  repetition and match logic of the tile and beside the APB slave, the
  read-data register, the core registers, the halt control, the match queue
  and every spine region of the engine (record S1).
- The read-data margin: the class and tile read-back into `response_rdata`
  has two cycles for setup, backed by the read-window monitor, and every
  `response_rdata` endpoint keeps +223.1 ps at SS. The trial ECOs on the
  candidates (X1 to X4) routed with no violation and left the flag's read
  path at +177.4 ps (record S1).
- The skew target, which the first layout with spares missed (121.8 ps at
  SS): the engine's flow now evens out the tree after it is built (record
  S1, trials K2).
- The review findings on the flow: one procedure finds the L's notch for
  every engine script, one scan swap script serves both levels, and the
  port keep-out window, the M5 strap width and spacing and the spine pair's
  step are each stated once.

Release 1.3 (`STATUS.HALT_SEEN` as a metal-only ECO) stands as follows:

- Done: the interface document's register and collision rows, the patch in
  `eco/` with its testbench cases, the ECO stage on release 1.2's routed
  engine, its own sign-off configuration with a `[frozen]` table and its
  own targets, its own checks and its hand-off views, all from `make`. In
  the variant's function run on the patched copy, all eleven runs pass,
  coverage is 99.1% of lines and branches, and 29 of 30 and 19 of 20
  mutants are caught (the survivors are the base engine's equivalent 5 and
  103).
- S2, a whole sign-off of the ECO engine built by make from R6's layout
  (not a release run, and without `--record`): 30 checks pass, among them
  `frozen` (no change to the cells and their places, fill, pins, pin order,
  outline, clock tree or the wires and vias of V6 to M9), `equiv` against
  the patched RTL synthesized again, `rtl`, gate simulation, timing (setup
  +27.2 ps at SS, hold +11.1 ps at FF), IR (1.15% VSS) and the own targets
  (0 cells added, removed, moved or resized, 14 nets rerouted on M1 to M6).
  Only `record` fails: `runs/signoff.csv` has no figures of the variant,
  which only a run with `--record` writes. Its own checks all pass (flat
  skew 97.9 ps, `response_rdata[5]` margin +198.3 ps), and `make
  handoff-eco` built every view of the ECO engine from S2, its abstract
  equal to R6's. Record S1 gives the figures.
- Open: the release run of release 1.3 from a clean checkout, which could
  not follow release 1.2's in the time of this work, and with it the
  recorded figures of the variant and its hand-off views.

Open, each in [signoff/pending](signoff/pending) or below:

- The testbench's eleven runs take 38.9 to 118 s together in the sign-off's
  simulator, depending on machine load, against the 40 s aim: 109.9 s in
  the tile's and 118.1 s in the engine's sign-off of R6, while the machine
  also built and checked the ECO (`bench-run-time`). About a third of the
  cycles are configuration, at about 17.8 clock cycles a word in the frozen
  RTL's request handshake.
- Weaknesses, none of them a failing check: the skew between register pairs
  at SS, 97.9 ps, leaves 2.1 ps to the 100 ps target (tile 7's `hold`
  register against the halt copy beside tile 3), and flat hold at FF is
  +5.8 ps; the tile's setup slack fell from +29.5 to +18.0 ps with the spares;
  the DRC deck runs on a sample of windows and does not judge markers in
  rules that the kit's own blocks break; the SRAM has a typical-only timing
  view, so its arcs at SS and FF are estimates; the engine's drop at each
  tile pin is rebuilt from the engine run's segment currents, and where
  several current directions fit, the worst is taken; the work-conservation
  check judges only while the host has been ready since the stream was last
  idle and no halt can have occurred, so it does not judge the runs with
  back-pressure, and the directed case that catches mutant 108 is timed to
  the present event buffers; the top's scan chains are stitched by
  placement, not by clock leaf; the read-window monitor binds into the RTL
  and runs outside the sign-off's bench, which may not reach inside the
  design.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the sign-off command on both levels for the function checks (design
description, testbench, coverage and mutants), the tile's flow through
placement with its equivalence proof and floorplan checks, and the early
constraint checks of the placed tile and the synthesized top, and the
testbench on the ECO's patched copy. `make` builds both levels to GDS,
`make engine-eco` the ECO engine, `make signoff` runs the whole sign-off of
both levels and of the ECO engine and the project's own checks
(`make own-checks`, `make own-checks-eco`), and `make handoff` builds the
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
