==============================
Snaefell-NFA Integration Notes
==============================

.. sectnum::
   :depth: 2

-----
Block
-----

Snaefell-NFA is delivered as the hardened engine ``nfa_engine``, an L in a
709.344 x 377.190 um box that wraps the corner of the packet buffer's SRAM
bank. The notch of 551.448 x 290.520 um, whose lower-left corner lies at
(157.896, 86.670) um, belongs to the packet buffer. The engine has no cell,
wire or supply strap in it, and its abstract leaves it free on every layer. It contains eight
placements of the hardened tile ``nfa_tile`` and eight class SRAMs. The
engine takes the parser's byte stream on its west edge, sends match events to
the host queues from its south edge, and is configured over APB. Its ports
and registers are specified in the Snaefell-NFA Interface, and its design in
the Snaefell-NFA Specification. Sizes given here are those of the final
layout.

--------------
Hand-off views
--------------

``make handoff`` builds the views of both levels from their routed databases
into ``build/handoff/``. The files are listed below, where LEVEL is
``nfa_engine`` or ``nfa_tile``.

=============  ====================================================  ==================================================
View           Path                                                  Content
=============  ====================================================  ==================================================
GDS            ``build/handoff/LEVEL/LEVEL.gds``                     layout, the tile's GDS merged into the engine's
LEF            ``build/handoff/LEVEL/LEVEL.lef``                     abstract with pins, obstructions on the L only
Liberty        ``build/handoff/LEVEL/LEVEL_CORNER.lib``              timing model, CORNER is ``ss``, ``tt`` or ``ff``
Netlist        ``build/handoff/LEVEL/LEVEL.v``                       final netlist with scan stitched
SPEF           ``build/handoff/LEVEL/LEVEL_CORNER.spef``             the sign-off's extraction of each corner
SDC            ``build/handoff/LEVEL/LEVEL_MODE.sdc``                constraints in numbers, MODE is ``func`` or ``shift``
Pin order      ``build/handoff/LEVEL/LEVEL_pins.csv``                pin, direction, edge, layer, position, clock, budget
Pin tables     ``build/handoff/pin_order.rst``                       the tables of section 11, generated
Model check    ``build/handoff/model_timing.rpt``                    tile models against flat timing (section 12)
IR maps        ``build/handoff/nfa_engine/ir/``                      static drop per placement and of the top
=============  ====================================================  ==================================================

The SPEF of the three corners is one extraction, because the kit has a single
set of RC rules. The constraints are self-contained: every delay is a number,
and no file of an installed tool is sourced.

Each Liberty view is written for one corner. The SRAM's own model has a
typical view only, so arcs through the class SRAMs are estimates at the slow
and fast corners.

------------------
Supply and IR drop
------------------

The engine takes VDD and VSS from bumps at 40 um pitch over the L only, in a
checkerboard whose first bump centre lies at (20, 20) um from the lower-left
corner of the box. The chip must place a bump at every such point that lies
with its 16 um pad inside the L, 32 of each rail, and must not place supply
bumps over the notch, which belongs to the packet buffer. M8 and M9 carry
the engine's mesh, and each 16 um pad covers one 1.6 um M9 strap of its own
rail. The feed points that the sign-off takes for the bumps are written by
``flow/engine/bumps.tcl`` into ``flow/engine/bumps.toml``.

The static drop limit is 3% of the supply per rail at 1.25 times the power
virus's power, which is 2.4% at the virus power itself. It is shared out
between the levels, whose drops add: 1.6% for the engine from the bumps to
the tile pins and its own cells, and 0.8% for the tile from its M7 pins to
its cells. The chip's drop up to the bumps is not part of this budget. The
figures of the release run are listed below, at the virus power and 0.7 V.

==================================  =====  ============================
Rail and level                      Limit  Worst drop (release run R7)
==================================  =====  ============================
Tile alone, VSS                     0.8%   0.20% (1.38 mV)
Tile alone, VDD                     0.8%   0.21% (1.45 mV)
Engine alone, VDD                   1.6%   0.85% (5.95 mV)
Engine alone, VSS                   1.6%   1.15% (8.06 mV)
Worst placement, both levels added  2.4%   1.02% (7.13 mV), tile 6, VSS
==================================  =====  ============================

The ECO engine of release 1.3 gives the same drops at its own level
(VDD 0.85%, VSS 1.15%, 8.06 mV). The maps per placement are those of the
base engine; the ECO's 14 rerouted signal nets change no supply wire.

``make handoff`` writes the map of each placement into
``build/handoff/nfa_engine/ir/``: the tile's own drop with the engine's drop
along the tile's M7 pins added point by point, per rail, with a picture and
its worst points. Each SRAM is counted at its Liberty power, about 2.9 mW,
above the 2.0 mW of the specification.

-----------------
Clocks and resets
-----------------

The engine needs the clocks and resets below. Both clocks must run while
either reset is asserted.

============  ================================================================
Pin           Requirement
============  ================================================================
``clk``       1.0 ns in functional mode, 10 ns in scan shift
``pclk``      10 ns, asynchronous to ``clk``, 10 ns in scan shift
``rst_n``     active low, asynchronous, at least 50 ns
``presetn``   active low, asynchronous, at least 50 ns
``scan_en``   0 in functional mode, 1 in scan shift
============  ================================================================

The engine's tree reaches its registers some time after the clock pins, so
the chip's tree must balance the engine's ``clk`` and ``pclk`` pins against
its own registers by the insertion delays below. They are the clock tree
paths of the hand-off timing models, from the pin to the earliest and the
latest register of both levels, for a 20 ps transition at the pin; the
models give them for other transitions.

========  ==============  ==============  ==============
Clock     SS (ps)         TT (ps)         FF (ps)
========  ==============  ==============  ==============
``clk``   419.8 to 499.5  325.9 to 386.1  270.9 to 322.3
``pclk``  101.1 to 111.8  79.6 to 86.1    65.7 to 73.0
========  ==============  ==============  ==============

The resets may be asserted and released in any order and at any phase. A core
reset alone keeps the APB side working and reports itself in
``PSTATUS.CORE_RESET``. An APB reset alone leaves the byte and match streams
running. The tile configuration and the class memories have no reset and keep
their contents through both.

------------
Port budgets
------------

The chip must meet the port budgets below at the engine's pins. An input
delay is the time from the clock at the engine's reference register to the
data at the pin, and an output delay the time that the chip needs after the
pin. The minimum delay is 0 on every port. The hand-off constraints give
the same budgets in numbers.

========================================  ======  ==========  ==========
Ports                                     Clock   func (ps)   shift (ps)
========================================  ======  ==========  ==========
``s_axis_*`` inputs, ``s_axis_tready``    clk     400         none
``m_axis_*`` outputs, ``m_axis_tready``   clk     550         none
``apb_*``                                 pclk    5,000       none
``scan_in[18:0]``, ``scan_out[18:0]``     clk     200         2,000
``scan_in[19]``, ``scan_out[19]``         pclk    200         2,000
``scan_en``                               clk     held at 0   2,000
========================================  ======  ==========  ==========

The resets ``rst_n`` and ``presetn`` are asynchronous and must be held low
for at least 50 ns.

------------
Parser rules
------------

The parser must follow the rules below, which the engine cannot check.

* The first beat accepted after a core reset begins a packet. The parser must
  discard the rest of a packet that a core reset interrupted, or the engine
  scans that rest as a new packet and anchored rules can fire on it.
* Clearing ``CTRL.ENABLE`` stops the input at the end of the packet in
  progress, not at once. The parser should send every packet in full, so that
  the input stops within one packet.
* ``STATUS.BUSY`` stays 1 while a packet is open, so software that stops the
  engine to reconfigure it waits for the parser to finish the packet in
  progress. A parser that never sends the last beat keeps the engine busy.

----------------------
Power-up configuration
----------------------

The configuration registers and the class memories have no reset and hold
unknown values after power-up. Every word must be loaded before
``CTRL.ENABLE`` is set, in the following order.

1. Start both clocks, hold ``rst_n`` and ``presetn`` low for at least 50 ns,
   and release them.
2. Wait until ``PSTATUS.CORE_RESET`` reads 0, and check that ``ID`` reads
   0x4E467106.
3. Run the memory BIST if it is wanted (section 8), because it overwrites the
   class memories.
4. Write every configuration word of every tile: the 262 state words, the 8
   follow links, the 4 repetition units and their 4 bounds, 278 words per
   tile. Words common to all tiles are written once through ``TILE_ALL``. A
   state that no rule uses is written as 0x0000001F (class select 31, no
   flags), and an unused link or unit with its enable bit at 0.
5. Write all 256 class words of every SRAM, through ``CLASS_ALL`` where the
   tiles share a class map.
6. Write 1 to ``CTRL.ENABLE``. The engine then takes beats.

To change the rules later, clear ``CTRL.ENABLE``, let the parser finish the
packet in progress, wait until ``STATUS.BUSY`` reads 0, write the new words and
set ``CTRL.ENABLE`` again. A configuration access while the engine is enabled
or busy is refused with ``apb_pslverr`` and has no effect. After a core reset
alone the configuration is still loaded, and only ``CTRL.ENABLE`` must be set
again, unless the reset stopped a running BIST.

-----------
Memory BIST
-----------

Writing 1 to ``BIST`` runs March C- on all eight SRAMs in about 2,600 ``clk``
cycles while the engine is stopped and idle. ``STATUS.BIST_DONE`` is set at
the end, and bit t of ``STATUS.BIST_FAIL`` marks a failing SRAM t. BIST
destroys the class maps, and a good SRAM holds 0 in every word afterwards, so
the class memories must be written again before the engine is enabled. A core
reset during BIST stops it and leaves the class memories undefined.

----
Scan
----

The engine has twenty scan chains, all on its west edge. ``scan_en`` at 1
selects the shift mode, in which ``clk`` and ``pclk`` both run at 10 ns.
Chains 0 to 15 each run through one chain of two tiles, chains 16 to 18
hold the top's ``clk`` registers and chain 19 its ``pclk`` registers, so
that no chain crosses between clocks and no lockup latch is needed. The
kit's scan flop has only an inverting output, so a chain inverts its data
when it holds an odd number of inversions. The lengths and polarities are
listed below.

=============  =================================  ======  ==========  ==============
Chain          Contents                           Flops   Clock       Polarity
=============  =================================  ======  ==========  ==============
0 to 15        one chain of each tile of a pair   2,288   ``clk``     not inverting
16             top registers                      1,157   ``clk``     inverting
17             top registers                      1,159   ``clk``     inverting
18             top registers                      1,158   ``clk``     not inverting
19             APB registers                      97      ``pclk``    inverting
=============  =================================  ======  ==========  ==============

Chains 0 to 15 hold 2,286 flops where their number is even and 2,288
where it is odd; the table gives the longer. The lengths include the spare
flops of both levels.

The scan shift simulation of the project (``make check-scan``) shifts a
pattern through every chain of the final netlists of both levels.

-------------------------------
Spare cells and metal-only ECOs
-------------------------------

From release 1.2 both levels carry islands of spare cells for fixes in metal
only: 22 islands in each tile (330 cells, 39.45 um2) and 13 in the engine
(195 cells, 23.31 um2), about 1% of each level's cell area. Each island
holds two scan flops, eight gates of seven kinds and two tie cells, with
every input tied low. The spare flops are clocked by the tree and sit in
the scan chains, so they appear in the chain lengths above and in the
netlists, power and timing views. Their outputs are constant in functional
mode, and the spare gates do not switch. The islands, their content and the
way an ECO uses them are given in the Snaefell-NFA Specification, section 9.

Release 1.3 is release 1.2's engine with one metal-only ECO, which adds
``STATUS.HALT_SEEN`` from the spares of the island beside the read-data
register. Against release 1.2 it changes the masks M1 to M6 and V1 to V5
of the engine. The front-end layers, the contacts, V6 to V8 and M7 to M9,
the tile and every cell place, the pins, the outline and the clock tree are
those of release 1.2, so the engine's LEF is unchanged. ``make handoff``
writes the views of the ECO engine into ``build/handoff/nfa_engine-halt_seen/``
under the same file names as the base engine's; in the release run R7 its
sign-off gave SIGNOFF PASS. Its netlist, Liberty, SPEF
and SDC replace those of release 1.2 at the chip level.

---------
Pin order
---------

``make handoff`` writes the pin order of each level from its final layout
into ``build/handoff/LEVEL/LEVEL_pins.csv``. The table has one row for each
pin with its direction, edge, layer, position, clock and port budget in both
modes. A position is the centre of the pin shape in um from the lower-left
corner of the level. A budget is the input or output delay of the hand-off
constraints, counted from the clock at their reference register, and for
``rst_n`` and ``presetn`` the bound on the wire into their synchronizer.
A clock pin, and a pin held constant in a mode, has no budget there.

The tables below give the same order by bus. The position along the edge is
x on the south edge and y on the west and east edges. The tile's pins are
listed below for the tile in orientation N.

======================  ==============  =====  =========  =======  =====  =========  ==========
Pins                    Edge            Layer  From (um)  To (um)  Clock  func (ps)  shift (ps)
======================  ==============  =====  =========  =======  =====  =========  ==========
``chain_in[3:0]``       west            M4     30.876     31.740   clk    600        600
``class_vec[31:0]``     south           M5     40.044     48.972   clk    250        250
``byte_valid``          south           M5     49.260     49.260   clk    250        250
``byte_sop``            south           M5     49.548     49.548   clk    250        250
``halt``                south           M5     49.836     49.836   clk    250        250
``cfg_we``              south           M5     50.124     50.124   clk    250        250
``cfg_addr[11:0]``      south           M5     50.412     53.580   clk    250        250
``cfg_wdata[31:0]``     south           M5     53.868     62.796   clk    250        250
``clk``                 south           M5     63.084     63.084   clk
``rst_sync``            south           M5     63.372     63.372   clk    250        250
``scan_en``             south           M5     63.660     63.660   clk    600        2000
``cfg_rdata[31:0]``     south           M5     63.948     72.876   clk    250        250
``event_ready``         south           M5     73.164     73.164   clk    250        250
``event_valid``         south           M5     73.452     73.452   clk    250        250
``event_state[8:0]``    south           M5     73.740     76.044   clk    250        250
``event_offset[15:0]``  south           M5     76.332     80.652   clk    250        250
``event_tag[15:0]``     south           M5     80.940     85.260   clk    250        250
``hold``                south           M5     85.548     85.548   clk    700        700
``scan_in[3:0]``        south           M5     85.836     86.700   clk    600        2000
``scan_out[3:0]``       south           M5     86.988     87.852   clk    600        2000
``chain_out[3:0]``      east            M4     30.876     31.740   clk    600        600
``VDD``                 over the block  M7
``VSS``                 over the block  M7
======================  ==============  =====  =========  =======  =====  =========  ==========

In orientation FN, which tiles 0 and 2 take, the order along the south edge
is mirrored and the chain pins change sides. The engine's pins are listed
below. The pins of one interface share a region of the edge, within which
the bits stand in the order that the pin placer chose, so the pin table
gives the position of each bit. ``scan_in[19]`` and ``scan_out[19]`` are
on ``pclk`` and the other scan pins on ``clk``. The supply pins are the M9
straps over the L, with short pieces on lower layers where the grid reaches
the edge of the die.

======================  ==============  ==============  =========  =======  =========  =========  ==========
Pins                    Edge            Layer           From (um)  To (um)  Clock      func (ps)  shift (ps)
======================  ==============  ==============  =========  =======  =========  =========  ==========
``s_axis_tdata[63:0]``  west            M4              24.492     35.916   clk        400        400
``s_axis_tkeep[7:0]``   west            M4              32.364     34.380   clk        400        400
``s_axis_tlast``        west            M4              32.460     32.460   clk        400        400
``s_axis_tready``       west            M4              32.556     32.556   clk        400        400
``s_axis_tvalid``       west            M4              32.652     32.652   clk        400        400
``clk``                 west            M4              39.564     39.564   clk
``scan_en``             west            M4              39.660     39.660   clk                   2000
``pclk``                west            M4              39.756     39.756   pclk
``presetn``             west            M4              39.852     39.852   async      1000       1000
``rst_n``               west            M4              39.948     39.948   async      1000       1000
``apb_pwdata[31:0]``    west            M4              57.804     64.044   pclk       5000       5000
``apb_paddr[19:0]``     west            M4              60.876     63.564   pclk       5000       5000
``apb_pready``          west            M4              62.124     62.124   pclk       5000       5000
``apb_pslverr``         west            M4              62.412     62.412   pclk       5000       5000
``apb_penable``         west            M4              62.892     62.892   pclk       5000       5000
``apb_psel``            west            M4              63.084     63.084   pclk       5000       5000
``apb_pwrite``          west            M4              64.140     64.140   pclk       5000       5000
``apb_prdata[31:0]``    west            M4              64.236     73.932   pclk       5000       5000
``scan_in[19:0]``       west            M4              74.028     82.668   clk, pclk  200        2000
``scan_out[19:0]``      west            M4              74.796     81.900   clk, pclk  200        2000
``m_axis_tdata[63:0]``  south           M3              42.273     47.961   clk        550        550
``m_axis_tlast``        south           M3              44.649     44.649   clk        550        550
``m_axis_tvalid``       south           M3              44.721     44.721   clk        550        550
``m_axis_tready``       south           M3              44.793     44.793   clk        550        550
``VDD``                 over the block  M1 M2 M6 M8 M9
``VSS``                 over the block  M1 M2 M6 M8 M9
======================  ==============  ==============  =========  =======  =========  =========  ==========

-------------------------------
Timing models against flat time
-------------------------------

The engine's timing with the tile's Liberty model in place of its eight
netlists is compared with the flat timing of both levels, whose netlists
and parasitics are read together. ``make handoff`` writes the comparison
into ``build/handoff/model_timing.rpt``, one row for each mode, corner,
check and group of paths, and fails where a path across a tile's boundary
differs by more than 10 ps. The margin stays below the 15 ps of hold margin
that the engine's repair keeps. Paths inside a tile are hidden by the model
and are not compared. The worst slacks of the functional mode in the release run R7 are listed
below; the shift mode gives the same hold figures. The largest difference
is 2.0 ps. The record of the comparison is ``runs/m1-models.rst``.

======  =====  ================  ==========  =========  ===============
Corner  Check  Paths             Model (ps)  Flat (ps)  Difference (ps)
======  =====  ================  ==========  =========  ===============
SS      setup  chain hops        +246.3      +248.3     -2.0
SS      setup  into the tiles    +99.3       +99.3      0.0
SS      setup  out of the tiles  +96.4       +96.7      -0.3
SS      hold   chain hops        +318.4      +318.2     +0.2
SS      hold   into the tiles    +104.8      +104.9     -0.1
SS      hold   out of the tiles  +55.9       +56.0      -0.1
FF      setup  chain hops        +596.7      +597.8     -1.1
FF      setup  into the tiles    +399.8      +399.7     +0.1
FF      setup  out of the tiles  +390.1      +390.2     -0.1
FF      hold   chain hops        +136.5      +136.3     +0.2
FF      hold   into the tiles    +36.3       +36.3      0.0
FF      hold   out of the tiles  +18.1       +18.1      0.0
======  =====  ================  ==========  =========  ===============

-----------------------
The 1.1 GHz speed grade
-----------------------

The 1.1 GHz grade (``nfa_engine`` and ``nfa_tile`` closed at 909 ps) is a
second implementation of release 1.3's function. Its ports, outline, notch
and bump map are those of the 1.0 GHz part, and so are its pin places and
order, so that it can take the same place in the chip. The module names are the same too, so a
chip uses one grade or the other, never both. What differs for an
integrator is listed below.

``make handoff`` builds the grade's views beside the 1.0 GHz part's, in
``build/handoff-1100/``, with the same files as section 2 under the same
names. Its constraints give ``clk`` at 909 ps; ``pclk`` and scan shift stay at
10 ns, and every port budget of section 5 is the same in picoseconds.

The grade uses SLVT cells, so its leakage is higher, and its switching power
rises with the clock. Its power at the power virus and its drops are given in
the Snaefell-NFA Specification, section 10, and its IR maps per placement
lie in ``build/handoff-1100/nfa_engine/ir/``. Each SRAM is counted at no less
than 2.2 mW, its 2.0 mW scaled to the grade's clock.

Release 1.4 signs off both levels of the grade (release run R10). Its pins
keep the 1.0 GHz places and order, taken from the 1.0 GHz floorplan's list,
and ``check-grade-floorplan`` finds the outlines, pins, grid, macro and tap
places and the spare cells of both levels the same as the 1.0 GHz part's.
Flat timing over both levels meets the clock with +7.4 ps at SS, on
``m_axis_tready`` into the match queue, the input with the least margin. The
grade's tile models are compared with flat timing on the grade's engine as
in section 12, in ``build/handoff-1100/model_timing.rpt``.

-------------------------------
What was run and what was not
-------------------------------

Run on the release layouts of both levels:

* the sign-off command's whole run of each level: function (testbench,
  coverage, mutants, gate simulation of the synthesized and final netlists),
  equivalence, structure, crossings, timing at SS, TT and FF in both modes,
  electrical rules, routing, DRC, LVS, power and static IR drop at the power
  virus, and the planted fault of the tile;
* the project's own checks: flat timing and skew of the engine with its
  eight tiles, the IR map of each placement, SLVT share, utilization,
  channels and supply layers, scan shift through every chain of both final
  netlists, and control outputs known after reset;
* the comparison of the tile's timing models against flat timing;
* for the ECO engine of release 1.3, the sign-off command's whole run with
  its ``[frozen]`` table against release 1.2's final layout and equivalence
  against the patched RTL, and the project's flat timing and skew, the
  ``response_rdata`` margin, scan shift, known control outputs after reset
  and the read window on the patched sources;
* for the 1.1 GHz grade, the sign-off command's whole run of both levels
  and the own checks above on the grade's layouts, with the grade's
  908 ps bench clock on every run of both levels' sign-off and the
  grade's floorplan against the 1.0 GHz part's.

Not run, or run with limits that the chip should know:

* For the ECO engine, the IR maps per placement, SRAM power, utilization,
  channels and the comparison of the tile's models with flat timing are
  not run again; they stand from the base engine, whose supply wires, cells
  and tile boundaries the ECO leaves as they were.
* The DRC deck runs on a sample of windows of each level and does not judge
  markers in rules that the kit's own blocks break.
* The SRAM has a typical view only. Its arcs at SS and FF are estimates, and
  so are the figures that rest on them.
* IR drop is static, at the virus's average power. Dynamic drop, electro-
  migration and the chip's drop up to the bumps are not analysed.
* The engine's drop at each tile pin is rebuilt from the engine run's segment
  currents; where more than one set of current directions fits, the worst
  is taken.
* No ATPG patterns are generated: scan is checked by shifting only.
* No timing at other voltages or temperatures than the kit's SS, TT and FF
  corners.
