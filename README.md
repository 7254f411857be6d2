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

The picture is the base engine of release run R7 (`make readme-picture`),
whose layout R8 and R9 build again byte for byte and R10 again with the same
figures; the ECO engine differs from it in 14 signal nets.

**Release 1.4 adds a 1.1 GHz speed grade; its figures come from the release
run R10 of commit a4d1d71.** `make GRADE=1100` builds a second
implementation of release 1.3's function closed at 909 ps
(`flow/grade-1100.mk`, configurations `nfa_tile-1100` and
`nfa_engine-1100`), beside the 1.0 GHz part, which stays as released. In
R10 all five configurations (tile, engine and ECO engine at 1.0 GHz, tile
and engine of the grade) give SIGNOFF PASS with recorded figures, from one
clean clone of a4d1d71 under `make -j3 signoff` without a stop, and every
own check of both parts passes. The 1.0 GHz part gives release 1.3's
figures line for line; R9 found its layouts, netlists and GDS (but for the
GDS's time stamps) byte for byte release 1.3's, and R10 ran on a machine
without R9's files to compare.

Commits after a4d1d71 change documents and records, and a772318 has the
flat timing check write its worst paths before the clock gates' enable
checks are switched off, so that the path behind its setup WNS is listed;
its verdicts are unchanged (record G14, which built the grade again from
ad56eb6 with R10's figures).

**Release 1.3** (commit 32d16bb, release run R7) is release 1.2's routed
engine with one metal-only ECO, which adds `STATUS.HALT_SEEN` from spare
cells (`flow/engine/eco_halt_seen.tcl`, the patch `eco/halt_seen.patch` and
the sign-off configuration `nfa_engine-halt_seen`). Against release 1.2 the
ECO changes the engine's masks M1 to M6 and V1 to V5 only.

**Release 1.2** (commit 3b4a65c, release run R6) keeps the RTL of release
1.1 (frozen at commit 645323c) and adds islands of spare cells to both
levels for fixes in metal only, a two-cycle setup on the class and tile
read-back into `response_rdata` with a monitor that checks it, and a step
that evens out the engine's clock tree after it is built.

## Targets and results

Every figure below comes from the release run R7 of release 1.3 unless its
run says otherwise; R8, R9 and R10 gave every one of them again, bench run
times aside.
[runs/index.rst](runs/index.rst) describes each run, and
[runs/release.rst](runs/release.rst) the release runs. In R7 the tile and
the base engine give the same figures as in R6, bench run times aside.
Where the ECO engine's figure differs from the base engine's, it is given
after it. Setup slack is at SS and hold slack at FF. Own checks are the
project's checks of the final layouts (`make own-checks`, and `make
own-checks-eco` of the ECO engine), run by `make signoff` after the
sign-off of all three.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, tile | 1.0 ns, slack 0 or more | setup slack +18.0 ps | R7 |
| Core clock at SS, engine | 1.0 ns, slack 0 or more | setup slack +27.2 ps; ECO engine +27.2 ps | R7 |
| Hold, tile / engine | slack 0 or more, 8 ps uncertainty | +13.0 ps / +11.1 ps at FF; ECO engine +11.1 ps | R7 |
| Flat timing over both levels | slack 0 or more | setup +11.2 ps at SS, hold +5.8 ps at FF; ECO engine +9.3 ps and +6.5 ps | R7, own checks |
| Skew between register pairs of both levels | 100 ps | 97.9 ps at SS, 69.5 ps at FF (arrival spread midway 67.9 and 49.5 ps, for information); ECO engine 97.9 ps and 69.6 ps | R7, own checks |
| Read-data margin for the ECO | 60 ps at SS on every `response_rdata` endpoint | +223.1 ps at worst; ECO engine +198.3 ps, at `response_rdata[5]` | R7, own checks |
| Stream and APB port budgets | 400 ps, 550 ps, 5 ns | met in sign-off's timing of both modes | R7 |
| Throughput under the power virus | 0.995 byte/cycle | 1.000, also on the final netlist | R7 |
| Match latency | 12 cycles | 10 as the testbench counts, from the beat's acceptance (9 from the byte's issue) | R7 |
| Tile outline | 8,010 um2 | 127.872 x 62.640 um, 8,009.9 um2 | R7 |
| Engine outline | 267,558 um2 | L in a 709.344 x 377.190 um box, 267,557.5 um2 | R7 |
| Tile utilization | 52% | 52.3% as synthesized, 58.5% routed | R7, own checks |
| Spare cells | about 1% of each level's cell area | tile 22 islands, 330 cells, 39.45 um2 (0.89%); engine 13 islands, 195 cells, 23.31 um2 (1.04%), of which the ECO uses 7 | R7 |
| Metal-only ECO | no cell added, removed, moved or resized; cells, pins, pin order, outline, clock tree and V6 to M9 as in release 1.2 | 0, 0, 0 and 0; 14 nets rerouted on M1 to M6; `frozen` passes | R7 |
| Channels between tiles | 10 um | 9.98 um | R7, own checks |
| SLVT share | 28% | 0% (LVT 5.2% in the tile, 17.0% at the top) | R7, own checks |
| Routing layers | tile M1-M6, top M1-M7, M8-M9 supply only | met | R7 |
| Tile IR drop, own share | 0.8% (aim 0.64%) | VDD 0.21% (1.45 mV), VSS 0.20% (1.38 mV) | R7 |
| Engine IR drop, own share | 1.6% (aim 1.28%) | VSS 1.15% (8.06 mV), VDD 0.85% (5.95 mV); ECO engine the same | R7 |
| IR drop per placement, both levels | 2.4% at virus power (3% at 1.25x) | 1.02% at worst (tile 6, VSS, 7.13 mV), 1.27% at 1.25 times | R7, own checks |
| SRAM power as counted | 2.0 mW or more | 2.82 to 2.85 mW | R7, own checks |
| Power at the power virus (TT) | none | 8.42 mW a tile, 94.8 mW the engine with its tiles and SRAMs; ECO engine 94.8 mW | R7 |
| Tile cells, first synthesis | 26,000 (estimate) | 25,985 logic cells at 262 states | T6 |
| Top cells | 14,000 (estimate, corrected) | 8,448 cells without buffers and ties | R7 |
| Scan chains | 2,300 flops | 2,288 at most, 20 chains; ECO engine 20 chains | R7, own checks |
| Mutants caught, tile / engine | 85% and 70% | 100% and 100% / 96.7% and 95%; ECO engine on the patched copy 96.7% and 95% | R7 |
| Coverage, tile / engine | 90% of lines and branches | 100% / 99.1% of lines and 99.1% of branches; ECO engine 99.1% and 99.1% | R7 |
| DRC and router violations | 0 | 0 at both levels and in the ECO engine | R7 |
| Tile models against flat timing | 10 ps | 2.0 ps at most on paths across the tile boundary | R7, `make handoff` |

## 1.1 GHz speed grade

The grade's targets are those of the 1.0 GHz part at a 909 ps clock. Its
figures come from the release run R10 of commit a4d1d71 (both levels'
sign-off with `--record`, and the own checks `make GRADE=1100
own-checks-grade` on their layouts); the 1.0 GHz column is R10's, equal to
R9's, R8's and R7's.

| Target | Limit | 1.0 GHz part (R10, R9, R8, R7) | 1.1 GHz grade (R10) |
|---|---|---|---|
| Core clock at SS, tile | slack 0 or more (grade tile: 15 ps for flat timing) | +18.0 ps at 1.0 ns | +24.9 ps at 909 ps |
| Core clock at SS, engine | slack 0 or more | +27.2 ps | +14.5 ps (`m_axis_tready` to the queue's output clock gate) |
| Hold at FF, tile / engine | slack 0 or more | +13.0 / +11.1 ps | +8.7 / +8.6 ps |
| Flat timing over both levels | slack 0 or more | +11.2 ps SS, +5.8 ps hold FF | +7.4 ps SS (`m_axis_tready` into the queue's output clock gate, record G14), +8.6 ps hold FF |
| Skew between `clk` register pairs | 100 ps (grade aim 85 ps at SS) | 97.9 ps SS, 69.5 ps FF | 90.6 ps setup, 86.2 ps hold at SS; 56.7 / 62.2 ps at FF |
| Skew between `pclk` register pairs | 100 ps | 13.3 ps SS, 7.1 ps FF | 14.0 ps setup, 15.5 ps hold at SS (10.4 / 11.5 ps at FF) |
| Top registers' clock insertion, SS | none | 489 ps (flow) | 559.8 ps (sign-off) |
| Clock slew at TT | 60 ps | met | 35.9 ps |
| SLVT share, tile / engine / all levels | 28% | 0% | 5.7% / 2.1% / 5.5% (LVT 10.8% / 22.4%) |
| Tile IR drop, own share | 0.8% | VDD 0.21%, VSS 0.20% | VDD 0.23% (1.62 mV), VSS 0.23% (1.59 mV) |
| Engine IR drop, own share | 1.6% | VSS 1.15%, VDD 0.85% | VSS 1.21% (8.45 mV), VDD 0.93% (6.54 mV) |
| IR drop per placement | 2.4% | 1.02% (tile 6, VSS) | 1.18% (tile 6, VSS, 8.27 mV) |
| SRAM power as counted | 2.2 mW in the grade | 2.82 to 2.85 mW | 3.09 mW each |
| Power at the virus (TT) | none | 8.42 mW a tile, 94.8 mW the engine | 9.97 mW a tile, 110.6 mW the engine, at 908 ps |
| Mutants caught, coverage of the engine | 70%, 90% | 96.7% and 95%, 99.1% | 96.7% and 95%, 99.1% |
| Bench clock of every run | 908 ps | \- | 205 of 205 runs of the tile and 183 of 183 of the engine at 0.908 ns |
| Scan shift, control outputs after reset | every chain, no X | 20 chains, 367 samples | 4 and 20 chains, 367 samples |
| Tile utilization as synthesized | 52% (band 51 to 53%) | 52.3% | 52.3% in the kept outline (synthesized at 1000 ps) |
| Outlines, pins, grid, macro places, spares as in 1.0 GHz | the same | \- | the same, all 195 and 330 spare cells included |
| Tile / top cells | none | 29,207 / 13,189 | 29,562 / 15,898 |
| Tile models against flat timing | 10 ps | 2.0 ps | 1.9 ps at most on paths across the tile boundary (`make handoff`) |

The mutants drawn by the sign-off command are caught as below. The
survivors of the engine and the reason why no test catches each are written
in [signoff/nfa_engine.toml](signoff/nfa_engine.toml).

| Level | All modules | Control logic | Survivors |
|---|---|---|---|
| `nfa_tile` | 30 of 30 (100%, bar 85%) | 20 of 20 (100%, bar 70%) | none |
| `nfa_engine` | 29 of 30 (96.7%) | 19 of 20 (95%) | 5: a BIST element compare held at 1, equivalent; 103: a repetition counter's reset value, equivalent, since it is reloaded before it is read |
| `nfa_engine-halt_seen`, patched copy | 29 of 30 (96.7%) | 19 of 20 (95%) | the base engine's 5 and 103 |

## Status

Closed in release 1.4, the 1.1 GHz grade:

- Both levels of the grade with SIGNOFF PASS in R10, recorded in
  [runs/signoff.csv](runs/signoff.csv); the grade engine's `levels` check
  reads `nfa_tile-1100`'s report and its timing, GDS merge and power the
  grade tile's views.
- `make GRADE=1100` with the grade's settings in one fragment, design
  descriptions with `clk` at 0.909 ns and the bench's 908 ps clock on every
  run and in the power workload, constraints that take `clk`'s period from
  the mode, and `make signoff`, `make ci` and `make handoff` extended to the
  grade.
- The 1.0 GHz part as released: R9 rebuilt and signed it off again, byte
  for byte release 1.3's, and R10 again with the same figures.
- Flat timing over both levels of the grade: +7.4 ps at SS in R10 (-4.4 ps
  in R9), since the routed ECO lets the stream input's hold cells take a
  faster twin down to 10 ps of hold (record G13).
- The testbench's reset sweep (`+test=both_resets`) asserts the core
  reset, the APB reset and both together in every `clk` cycle of a
  core-side write, from its setup cycle to past its completion (219 sweep
  points), in every bench of all five sign-offs of R10.
- Closure at 909 ps: a threshold-voltage stage by slack with hold repair
  after it; buffers at every SRAM read pin; the tile synthesized at 1000 ps
  to keep the 52% target in the kept outline; an engine clock trunk with a
  register tree per tile region (clk pair skew 90.6 ps at SS, 97.9 ps in
  R7); `pclk`'s gated trees built before its own (pair skew 14.0 ps at SS,
  122.6 ps in R8); the engine's pins placed from the 1.0 GHz floorplan's
  list; spare flops kept at their size through every repair (all 195 spare
  cells as in 1.0 GHz, one resized in R8); and a routed ECO that sets
  near-critical cells, hold cells among them, to faster twins (records G0
  to G13, T8).
- Own checks of the grade, each seen to fail on a case in `tests/cases/`:
  `check-bench-clock`, `check-grade-floorplan`, and `check-pin-list-fails`
  for the floorplan's pin list. The read window check of both parts also
  fails a run whose testbench fails while its monitor passes
  (`check-read-window-bench-fails`); every run of R10's read windows passed
  its testbench.

Open in release 1.4, the 1.1 GHz grade (weaknesses with no failing check):

- Clock insertion at SS is not lower than release 1.3's (559.8 ps in R10's
  sign-off against 489 ps in R7's flow): every register waits for tile 7's
  pin plus the tile's own 154 ps. The `clk` pair skew at SS, 90.6 ps, is
  under 100 ps but 5.6 ps over the grade's aim of 85 ps (86.9 ps in R8).
- The match queue's registers, on the corner tap, see their clock 84 ps
  before the mean arrival at SS (516 against 600 ps) and 52 ps after it at
  FF (366 against 313 ps), so the stream input's paths into the queue need
  hold cells at FF that cost setup at SS.
- Hold at FF is +8.6 ps in the grade's engine and flat, against +11.1 and
  +5.8 ps in the 1.0 GHz part: met, with little margin.

Closed in release 1.3:

- The ECO engine `nfa_engine-halt_seen`, with SIGNOFF PASS at sign-off's
  full set of checks in R7, among them `frozen` (no change to the cells and
  their places, fill included, pins, pin order, outline, clock tree or the
  wires and vias of V6 to M9 against release 1.2's final layout), `equiv`
  against the patched RTL synthesized again, `rtl`, the bench and gate
  simulation on the patched copy, and its own targets (0 cells added,
  removed, moved or resized; 14 nets rerouted on M1 to M6).
- `STATUS[5]` `HALT_SEEN` in the Snaefell-NFA Interface, its rows where
  requests meet, and the review table's rows for the change; the patch in
  `eco/` with its bench cases on the patched copy (a halt between two
  reads, a halt in the clearing cycle, no halt since the last read, refused
  accesses, the core reset alone, the APB reset during a `STATUS` read, a
  read in the first cycle after each reset).
- The ECO stage on release 1.2's routed engine as make rebuilds it: seven
  spares of the island `read_data_0`, 12.4 um from `response_rdata[5]`
  (the flop, NOR2, OAI21, NAND2, two INV, AO21), joined to nets found by
  their function of named registers (record S1, and R7 in
  [runs/release.rst](runs/release.rst)).
- The ECO engine's own checks: flat timing and skew with the eight tiles,
  the `response_rdata` margin, scan shift through its 20 chains, control
  outputs known after reset, and the read window on the patched sources.
- Its hand-off views in `build/handoff/nfa_engine-halt_seen/` (GDS, LEF,
  Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes, pin order),
  and the integration notes' list of the masks that release 1.3 changes.

Closed in release 1.2 and signed off again in R7:

- Both levels, with SIGNOFF PASS at sign-off's full set of checks:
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
  `response_rdata` endpoint keeps +223.1 ps at SS (+198.3 ps in the ECO
  engine). The trial ECOs on the candidates (X1 to X4) routed with no
  violation and left the flag's read path at +177.4 ps (record S1).
- The skew target, which the first layout with spares missed (121.8 ps at
  SS): the engine's flow now evens out the tree after it is built (record
  S1, trials K2).
- The review findings on the flow: one procedure finds the L's notch for
  every engine script, one scan swap script serves both levels, and the
  port keep-out window, the M5 strap width and spacing and the spine pair's
  step are each stated once.

Open, each in [signoff/pending](signoff/pending) or below:

- The testbench's eleven runs take 38.9 to 140 s together in the sign-off's
  simulator, depending on machine load, against the 40 s aim: 60.6 s in
  the tile's, 65.9 s in the engine's and 62.5 s in the ECO engine's
  sign-off of R10, and 64.3 s and 64.3 s in the grade's, up to three
  sharing one machine (`bench-run-time`). The full reset sweep takes its
  run from 14,784 to 36,811 cycles, the eleven runs from 150,679 to
  172,706. About a third of the cycles are configuration, at about 17.8
  clock cycles a word in the frozen RTL's request handshake.
- Weaknesses, none of them a failing check: the skew between register pairs
  at SS, 97.9 ps, leaves 2.1 ps to the 100 ps target (tile 7's `hold`
  register against the halt copy beside tile 3), and flat hold at FF is
  +5.8 ps (+6.5 ps in the ECO engine); the tile's setup slack fell from
  +29.5 to +18.0 ps with the spares;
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
  design; the ECO engine's IR maps per placement, SRAM power, utilization
  and channels are not checked again, since the ECO changes only 14 signal
  nets on M1 to M6 and sign-off's own IR drop of the ECO engine equals the
  base's; the tile models are compared with flat timing on the base engine
  only, whose tile boundaries the ECO leaves as they were.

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
`make GRADE=1100` builds the 1.1 GHz grade into `build/nfa_tile-1100/` and
`build/nfa_engine-1100/`, `make signoff` signs it off beside the 1.0 GHz
part and runs its own checks (`make GRADE=1100 own-checks-grade`); under
`make -j3 signoff` the two parts are signed off side by side, with the base
engine's own checks beside the ECO engine's sign-off and never more than two
engine sign-offs at once,
`make handoff` also builds its views in `build/handoff-1100/`, and
`make ci` also runs the grade's testbench runs and checks their clock.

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
