# Snaefell-NFA

Snaefell-NFA is the bit-parallel regular-expression engine of a DPI SmartNIC.
It scans one packet byte per cycle at 1.0 GHz (8 Gb/s) against rules compiled
offline into position automata, and reports every match as a 64-bit event on
an AXI4-Stream. It is built in ASAP7 as two hardened levels: the tile
`nfa_tile` (252 states, eight follow links, four counted-repetition units,
a match encoder) is placed eight times in the top `nfa_engine`, an L around
the corner of the packet buffer with eight class SRAMs, the width converter,
the match merge and queue, APB configuration and memory BIST.

![Engine layout](doc/images/nfa_engine.png)

The RTL is frozen at commit 02c9090. The tile is signed off (run T5); the
engine is not yet. The status below gives each target with
its measured figure and the run that gave it.

## Targets and results

The figures come from the runs named in the last column, which
[runs/index.rst](runs/index.rst) describes. T5 is the tile's whole sign-off on
the frozen RTL of commit 60bf0b3, which gave SIGNOFF PASS. E2 is the engine's
last whole sign-off, on the RTL of commit 8674219 with the flow of commit
dd80743, and E3 the engine rebuilt on the frozen RTL with the grid of commit
98d95bc, judged by a partial run. F2 is the project's own checks (`make own-checks`) on
the tile of T5 and the engine of E3; its scan shift and reset-state checks
were last run as F1, on the tile of T4 and the engine before E2. B1 is the
function check of both levels in continuous integration at commit 60bf0b3.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, tile | 1.0 ns | setup slack +29.4 ps | T5 |
| Core clock at SS, engine | 1.0 ns | setup slack +67.3 ps | E2 |
| Hold at SS and FF, tile / engine | 0 ps, 8 ps uncertainty | +9.7 ps / +11.4 ps at FF | T5, E2 |
| Flat timing over both levels | 0 ps | setup +28.9 ps at SS, hold +9.7 ps at FF | F2 |
| Skew over all registers of both levels | 100 ps | 50.3 ps at SS, 46.0 ps at FF | F2 |
| Stream in and out, match out, APB budgets | 400 ps, 550 ps, 5 ns | met (sdc and slack checks pass) | E2 |
| Throughput | 0.995 byte/cycle | 1.000 | B1 |
| Match latency from byte issue | 12 cycles | 9 (testbench figure 10, counted from the beat's acceptance) | B1 |
| Tile utilization | 52% | 51.8% outline, 57.8% routed | F2 |
| Channels between tiles | 10 um | 9.98 um | F2 |
| SLVT share | 28% | 0% (LVT 3.7% in the tile, 22.2% at the top) | F2 |
| Routing layers | tile M1-M6, top M1-M7, M8-M9 supply | met | T5, E2, F2 |
| Tile IR drop, own share | 0.8% | 0.23% (1.62 mV) | T5 |
| Engine IR drop, own share | 1.6% | 1.92% on VSS (13.5 mV); 1.38% after the grid change | E2; E3 (partial run) |
| IR drop per placement, both levels | 2.4% at virus power (3% at 1.25x) | 1.05% worst (tile 3, VSS) | F2 |
| SRAM power as counted | at least 2.0 mW | 2.82 to 2.85 mW | F2 |
| Tile cells, first synthesis | 26,000 (estimate) | 25,316 logic cells at 252 states | T1 |
| Top cells, first synthesis | 14,000 (estimate) | about 7,900 logic cells | E1 |
| Scan chains | 2,200 flops | 2,190 (tile pairs), 1,151 (top clk), 95 (pclk) | F1 |
| Mutants caught, tile / engine | 85% and 70% | 90% and 100% / 86.7% and 85% | B1 |
| Coverage, tile / engine | 90% lines and branches | 100% / 98.0% lines, 98.7% branches | T5, E2 |
| DRC, router violations | 0 | 0 at both levels | T5, E2 |
| Power-virus power | none | 7.68 mW per tile, 89.4 mW engine | T5, E2 |

## Status

Closed: the tile, with SIGNOFF PASS in run T5; the RTL of both levels with its testbench, reference model,
mutant and coverage bars; the tile's layout with timing, IR, DRC, LVS and
routing met at sign-off; the engine's layout with timing, DRC, LVS and routing
met; flat timing, skew and the IR map of every placement within their limits;
the own checks of scan, reset state, SLVT, utilization and channels.

Open, each in [signoff/pending](signoff/pending) or below:

- The engine's own IR drop was 1.92% on VSS against its 1.6% share in its
  last whole run (E2), worst at the root buffer of the SRAM clock in the west
  spine. A thicker M8 mesh gave 1.38% (E3), but only in a partial run of
  power, IR and DRC; a whole run of the engine on the frozen RTL is still to
  be made. The sum over both levels stays within 2.4% at every placement
  (1.05% at worst, F2).
- The engine's `levels` check needs its own whole run on the tile of T5, and
  its `record` check a recorded engine run (`runs/signoff.csv` holds the
  tile's figures only).
- No testbench run makes a configuration access inside an open packet, so
  the rule that `STATUS.BUSY` covers an open packet is not exercised.
- The testbench's runs take about 46 to 54 s together, over the 40 s aim.
- The engine's abstract obstructs its whole bounding box, the notch included.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the sign-off command on both levels for the function checks (design
description, testbench and mutants), the tile's flow through placement with
its equivalence proof and floorplan checks, and the early constraint checks
of the placed tile and the synthesized top. `make` builds both levels to GDS,
`make signoff` runs the whole sign-off of both levels and the project's own
checks, and `make handoff` collects the hand-off views in `build/handoff/`.

The project needs the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`, OpenROAD, KLayout with its Python module,
Verilator, and the sign-off command `signoff`. The synthesis, layout,
simulation and equivalence tools, their versions and the step each runs are
listed in [tools/README.rst](tools/README.rst). `build/` may be a link to a
folder elsewhere; nothing in it is committed.

## Documents

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | design, floorplan, clocking, budgets, power virus |
| [doc/interface.rst](doc/interface.rst) | ports, registers and the outcome where requests meet |
| [doc/design_review.rst](doc/design_review.rst) | review findings with the test that covers each |
| [doc/integration.rst](doc/integration.rst) | integration notes and hand-off views |
| [runs/index.rst](runs/index.rst) | run table and run records |
