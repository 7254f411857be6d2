==============================
Snaefell-NFA Integration Notes
==============================

.. sectnum::
   :depth: 2

-----
Block
-----

Snaefell-NFA is delivered as the hardened engine ``nfa_engine``, an L in a
700.704 x 377.190 um box that wraps the corner of the packet buffer's SRAM
bank. The notch of 544.536 x 290.520 um, whose lower-left corner lies at
(156.168, 86.670) um, is blocked on every layer. It contains eight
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

===========  ====================================================  ================================================
View         Path                                                  Content
===========  ====================================================  ================================================
GDS          ``build/handoff/LEVEL/LEVEL.gds``                     layout, the tile's GDS merged into the engine's
LEF          ``build/handoff/LEVEL/LEVEL.lef``                     abstract with pins, obstructions and the notch
Liberty      ``build/handoff/LEVEL/LEVEL_CORNER.lib``              timing model, CORNER is ``ss``, ``tt`` or ``ff``
Netlist      ``build/handoff/LEVEL/LEVEL.v``                       final netlist with scan stitched
SPEF         ``build/handoff/LEVEL/LEVEL.spef``                    parasitics from the kit's single set of rules
SDC          ``build/handoff/LEVEL/LEVEL_MODE.sdc``                constraints, MODE is ``func`` or ``shift``
IR maps      ``build/handoff/nfa_engine/ir/``                      static drop per placement and of the top
===========  ====================================================  ================================================

The engine's abstract obstructs its whole bounding box on every layer it
uses, the notch included, so a chip-level flow sees the notch as occupied.
The notch holds no cell or wire of the engine, but the abstract must be cut
back to the L before the packet buffer can be placed in it. This is an open
item of the hand-off.

Each Liberty view is written for one corner. The SRAM's own model has a
typical view only, so arcs through the class SRAMs are estimates at the slow
and fast corners.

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

The resets may be asserted and released in any order and at any phase. A core
reset alone keeps the APB side working and reports itself in
``PSTATUS.CORE_RESET``. An APB reset alone leaves the byte and match streams
running. The tile configuration and the class memories have no reset and keep
their contents through both.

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
   0x4E4670FC.
3. Run the memory BIST if it is wanted (section 6), because it overwrites the
   class memories.
4. Write every configuration word of every tile: the 252 state words, the 8
   follow links, the 4 repetition units and their 4 bounds, 268 words per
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

---------
Pin order
---------

The tile's pins are grouped by edge as listed below, for the tile in
orientation N. Bits of a bus are in ascending order.

==============================  ===============================================================
Edge                            Pins
==============================  ===============================================================
South, centred                  class, configuration, event, control, clock and scan pins
West, at mid-height             ``chain_in[3:0]``
East, at mid-height             ``chain_out[3:0]``
M7 over the tile                VDD and VSS
==============================  ===============================================================

In orientation FN, which tiles 0 and 2 take, the order along the south edge is
mirrored and the chain pins change sides. The engine's pins are grouped as
listed below.

==============================  ===============================================================
Edge                            Pins
==============================  ===============================================================
West, south-west corner         ``s_axis_*``, ``apb_*``, ``clk``, ``pclk``, ``rst_n``,
                                ``presetn``, ``scan_*``
South, south-west corner        ``m_axis_*``
Bumps over the L                VDD and VSS
==============================  ===============================================================

The exact pin positions are those of the engine's LEF.

-------------------
Power, bumps and IR
-------------------

Supply comes from bumps at 40 um pitch over the L only, in a checkerboard of
VDD and VSS. Bump (i, j) is centred at (20 + 40 i, 20 + 40 j) um from the
lower-left corner of the bounding box and carries VDD where i + j is even, so
the bump at (20, 20) um is VDD. A bump is placed where its whole 16 um pad
lies over the L. The final outline holds 62 bumps, 31 of each net, 34 in two
rows along the south leg and 28 in the four columns of the west leg. M8 and
M9 of the engine carry power only.

The static drop is limited to 2.4% per rail at the power virus's power, which
is 3% at 1.25 times that power. It is shared as 1.6% for the engine's grid
and 0.8% for the tile's. ``build/handoff/nfa_engine/ir/`` holds one map for
each of the eight tile placements, in which the engine's drop at that tile's
pins is added to the tile's own map, and one map of the engine's top-level
cells. Each SRAM is counted at its Liberty power, 2.82 to 2.86 mW under the
power virus, above the 2.0 mW that the requirements give.
