======================
Snaefell-NFA Interface
======================

.. sectnum::
   :depth: 2

------
Engine
------

The engine ``nfa_engine`` takes packet bytes on a 64-bit AXI4-Stream input,
scans them one byte per ``clk`` cycle against the rules loaded into its eight
tiles, and delivers every match as one 64-bit transfer on an AXI4-Stream
output. Rules, class maps, control and status are reached over APB on
``pclk``. This document gives what is seen at the ports of the engine and of
its hardened tile ``nfa_tile``. The design behind it is described in the
Snaefell-NFA Specification.

-----
Ports
-----

The engine's ports are listed below. A bus is written with its width, and its
bit 0 is the least significant.

=================  =====  =====  ==========  ===========================================================
Name               Dir.   Width  Clock       Description
=================  =====  =====  ==========  ===========================================================
``clk``            in     1                  core clock, 1.0 GHz
``pclk``           in     1                  APB clock, 100 MHz, asynchronous to ``clk``
``rst_n``          in     1      async       core reset, active low
``presetn``        in     1      async       APB reset, active low
``s_axis_tdata``   in     64     ``clk``     packet bytes, lane i in bits [8i+7:8i]
``s_axis_tkeep``   in     8      ``clk``     lane i carries a byte when bit i is 1
``s_axis_tlast``   in     1      ``clk``     last beat of a packet
``s_axis_tvalid``  in     1      ``clk``     the parser presents a beat
``s_axis_tready``  out    1      ``clk``     the engine takes the beat
``m_axis_tdata``   out    64     ``clk``     match event (section 4.1)
``m_axis_tlast``   out    1      ``clk``     1 on every transfer
``m_axis_tvalid``  out    1      ``clk``     an event is presented
``m_axis_tready``  in     1      ``clk``     the host takes the event
``apb_psel``       in     1      ``pclk``    APB select
``apb_penable``    in     1      ``pclk``    APB enable (access phase)
``apb_pwrite``     in     1      ``pclk``    1 for a write
``apb_paddr``      in     20     ``pclk``    byte address
``apb_pwdata``     in     32     ``pclk``    write data
``apb_prdata``     out    32     ``pclk``    read data
``apb_pready``     out    1      ``pclk``    transfer completes
``apb_pslverr``    out    1      ``pclk``    transfer refused or address unmapped
``scan_en``        in     1                  scan enable and clock-gate test enable
``scan_in``        in     20     see 8       scan chain inputs
``scan_out``       out    20     see 8       scan chain outputs
=================  =====  =====  ==========  ===========================================================

No port accepts a transfer while the logic behind it is in reset.
``s_axis_tready`` and ``m_axis_tvalid`` are 0 while the core is in reset, and
``apb_pready`` is 0 while the APB domain is in reset. ``m_axis_tdata`` has no
meaning while ``m_axis_tvalid`` is 0, and ``apb_prdata`` none outside the
completing cycle of a read without error. Port delays are budgeted in the
Snaefell-NFA Specification, section 7.2.

-----------
Byte stream
-----------

Transfer rules
~~~~~~~~~~~~~~

The byte stream is an AXI4-Stream without ``tstrb``, ``tid``, ``tdest`` or
``tuser``. Its rules are the following.

* A beat is taken at a rising edge of ``clk`` at which ``s_axis_tvalid`` and
  ``s_axis_tready`` are both 1. While ``s_axis_tvalid`` is 1 and the beat is
  not taken, the parser holds the beat unchanged.
* The bytes of a beat are used in lane order, lane 0 first, and only in lanes
  whose ``s_axis_tkeep`` bit is 1. Any ``tkeep`` pattern is allowed, including
  gaps and all zeros.
* ``s_axis_tlast`` = 1 marks the last beat of a packet. A beat with
  ``tkeep`` = 0 and ``tlast`` = 1 ends the packet with no byte, and a beat with
  ``tkeep`` = 0 and ``tlast`` = 0 carries nothing.
* The first byte used after a ``tlast`` beat, or after a core reset, is the
  first byte of a packet. A packet without any byte advances no tag and gives
  no event.
* ``s_axis_tready`` does not depend on ``s_axis_tvalid``. It is 1 when the
  core is out of reset, the two-beat buffer has room, and either
  ``CTRL.ENABLE`` is 1 or a packet is in progress (a beat of it has been taken
  but not its ``tlast`` beat).
* A beat leaves the buffer at the edge that issues its last used byte, or,
  for a beat without a used byte, at the first edge without a halt at which
  it is the oldest beat in the buffer. ``s_axis_tready`` shows the room after
  that edge.

Clearing ``CTRL.ENABLE`` takes effect at the next packet boundary. Beats of a
packet in progress are taken up to and including its ``tlast`` beat, and
``s_axis_tready`` then stays 0 until ``CTRL.ENABLE`` is set again.

Byte timing
~~~~~~~~~~~

A byte is issued when it enters the converter's issue register, and issue
times count in ``clk`` edges. If a beat is taken at edge A by a converter that
holds no byte, its first used byte is issued at edge A+1. Every following
byte, of the same beat or of later beats, is issued one edge after the byte
before it or one edge after its own beat is taken, whichever is later, and
every edge at which the halt is asserted delays it by one more edge
(``STATUS.HALT``). Without a halt, a continuous stream of full beats gives one
byte per cycle, and the engine sustains at least 0.995 bytes per cycle.

------------
Match stream
------------

Event format
~~~~~~~~~~~~

Every event is one transfer on ``m_axis``, and ``m_axis_tlast`` is 1 on every
transfer. The fields of ``m_axis_tdata`` are listed below.

=======  ===========  ===================================================================
Bits     Field        Content
=======  ===========  ===================================================================
[15:0]   offset       position of the byte in its packet, 0 for the first, modulo 65,536
[31:16]  tag          packet sequence number, 0 for the first packet after a core reset
[40:32]  state        accepting state within the tile, 0 to 261
[43:41]  tile         tile number, 0 to 7
[63:44]  reserved     0
=======  ===========  ===================================================================

The tag advances by one for every packet that has at least one byte and wraps
modulo 65,536. An event is produced for every accepting state that is active
after the update of a byte.

Transfer rules and order
~~~~~~~~~~~~~~~~~~~~~~~~

An event is taken at a rising edge of ``clk`` at which ``m_axis_tvalid`` and
``m_axis_tready`` are both 1. Once ``m_axis_tvalid`` is 1, it stays 1 with
``m_axis_tdata`` unchanged until the event is taken, except when the core is
reset. The host may hold ``m_axis_tready`` low for any time. No event is
dropped, because the engine stops the byte stream instead (section 7).

The events of one tile leave in the order of their bytes, and the events of
one byte leave lowest state first. The order between events of different
tiles is set by a round-robin merge and is not specified, so events of
different tiles may interleave in any way that keeps each tile's own order.

Latency
~~~~~~~

The first event of a byte has ``m_axis_tvalid`` = 1 after the ninth edge after
the byte's issue, when no event is queued ahead of it and the host is ready.
No event leaves earlier than that. The output carries one event per cycle, so
the k-th event of one byte leaves at least k-1 cycles after the first. The
limit is 12 cycles for the first event of a byte without backpressure.
Counted from the edge at which the beat is taken, one edge before the issue
of its first byte, the same event leaves after 10 edges, which is the figure
``bench_match_latency_cycles`` of the testbench.

Each event has a due cycle, and the events of one tile are due one per cycle.
The first event of a byte in a tile is due after the ninth edge after the
byte's issue, plus one edge for each edge from its issue to its update at
which the halt is asserted, or one cycle after the tile's previous event is
due if that is later, and each further event of the byte in that tile is due
one cycle after the one before it. In every cycle in which ``m_axis_tready``
is 1 and the halt (``STATUS.HALT``) is not asserted, ``m_axis_tvalid`` is 1
if more events are due than have been taken. The event buffers, the merge
and the match queue therefore leave no cycle of the match stream unused while
an event is due.

-----------------
Clocks and resets
-----------------

``clk`` runs at 1.0 ns and ``pclk`` at 10 ns, with no phase relation. Both
resets are asynchronous at the pins and are synchronized inside, so they take
effect, and end, within 3 cycles of the clock they reset. Each must be held
low for at least 50 ns with both clocks running, as derived in the
Snaefell-NFA Specification, section 5.3. Outside the resets either clock may
be stopped. Its domain holds its state, and a core-side transfer completes
only while both run.

What each reset does at the ports is listed below. The tile configuration and
the class memories have no reset and keep their contents through either reset.

=============  ==================================================================
Reset          Effect at the ports
=============  ==================================================================
``rst_n``      ``s_axis_tready`` and ``m_axis_tvalid`` are 0 during the reset,
               and everything in flight in the core is discarded. ``CTRL`` and
               ``STATUS`` return to 0, so the stream stays stopped after the
               reset until ``CTRL.ENABLE`` is written. The next packet has tag 0.
               APB keeps working. ``PSTATUS.CORE_RESET`` reads 1, and core-side
               accesses are refused with ``apb_pslverr``.
``presetn``    ``apb_pready`` is 0 during the reset. The byte and match streams
               are not affected, and ``CTRL`` keeps its value.
both           Both effects together.
=============  ==================================================================

-----------------
APB and registers
-----------------

Transfer timing
~~~~~~~~~~~~~~~

The slave follows the APB protocol with ``apb_pready`` and ``apb_pslverr`` and
without ``pprot`` or ``pstrb``. Every signal is sampled at the rising edge of
``pclk``. A transfer has a setup cycle with ``apb_psel`` = 1 and
``apb_penable`` = 0, then an access phase with both at 1, which ends at the
edge at which ``apb_pready`` is 1. ``apb_pslverr`` and, for a read,
``apb_prdata`` are valid at that edge. Every access reads or writes a whole
32-bit word at an aligned address (section 6.2).

The ``pclk``-domain registers ``ID`` and ``PSTATUS`` answer with
``apb_pready`` = 1 in the first access cycle, so their transfers take two
cycles, also while the core is in reset. Every other register is on the core
side. Its transfer waits while a request crosses to ``clk``, the core performs
the access and the acknowledge crosses back. The access phase then lasts at
least 2 and at most 10 ``pclk`` cycles while both clocks run. The count
depends on the phase between the clocks and on whether the previous
handshake has returned to idle, so a testbench must not expect a fixed count.
A core-side write has taken effect in the core when its transfer completes.

Address map
~~~~~~~~~~~

The register map is listed below, in byte addresses. An unmapped or
unaligned address completes with ``apb_pslverr`` and has no effect, and so
does an access in the wrong direction (a read of ``BIST``, ``CLASS_ALL`` or
``TILE_ALL``, or a write to ``ID``, ``PSTATUS`` or ``STATUS``). The ``pclk``
side answers these itself in the first access cycle, without a request to
the core, and so it answers a core-side access while ``PSTATUS.CORE_RESET``
reads 1.

==================================  =================  ======  ======  ===========================================
Address                             Name               Domain  Access  Content
==================================  =================  ======  ======  ===========================================
0x00000                             ``ID``             pclk    RO      identification
0x00004                             ``PSTATUS``        pclk    RO      core reset seen from the APB side
0x00010                             ``CTRL``           core    RW      enable
0x00014                             ``STATUS``         core    RO      engine and BIST state
0x00018                             ``BIST``           core    WO      BIST start
0x10000 + t x 0x400 + b x 4         ``CLASS[t][b]``    core    RW      class vector of byte b in SRAM t
0x12000 + b x 4                     ``CLASS_ALL[b]``   core    WO      class vector of byte b in all eight SRAMs
0x40000 + t x 0x4000 + a x 4        ``TILE[t][a]``     core    RW      configuration word a of tile t
0x60000 + a x 4                     ``TILE_ALL[a]``    core    WO      configuration word a of all eight tiles
==================================  =================  ======  ======  ===========================================

Here t is 0 to 7, b is 0 to 255 and a is 0 to 0xFFF. A ``TILE`` word address
that the tile does not use (section 9.3) reads 0 and ignores writes, without
an error. ``CLASS``, ``CLASS_ALL``, ``TILE`` and ``TILE_ALL`` accesses are
refused while the engine runs (section 7).

Registers
~~~~~~~~~

The fields of each register are listed below. Bits that are not listed read 0
and ignore writes. Reset values apply to the reset of the register's own
domain.

========  =======  ================  ======  ======  ====================================================================================
Register  Bits     Field             Access  Reset   Description
========  =======  ================  ======  ======  ====================================================================================
ID        [31:16]  ``MAGIC``         RO      0x4E46  constant
ID        [15:12]  ``TILES``         RO      7       number of tiles less one
ID        [11:0]   ``STATES``        RO      0x106   states per tile (262)
PSTATUS   [0]      ``CORE_RESET``    RO      -       1 while the core domain is in reset, synchronized to ``pclk``
CTRL      [0]      ``ENABLE``        RW      0       1 lets the converter take new packets
STATUS    [0]      ``ENABLE``        RO      0       value of ``CTRL.ENABLE``
STATUS    [1]      ``BUSY``          RO      0       1 while a packet is open, a byte has not passed its accept snapshot, or the halt is asserted
STATUS    [2]      ``BIST_RUNNING``  RO      0       1 while BIST runs
STATUS    [3]      ``BIST_DONE``     RO      0       set when BIST ends, cleared by the next start or a core reset
STATUS    [4]      ``HALT``          RO      0       1 while the halt is asserted
STATUS    [5]      ``HALT_SEEN``     RC      0       1 if the halt was asserted since the last ``STATUS`` read (release 1.3)
STATUS    [15:8]   ``BIST_FAIL``     RO      0       bit t set if SRAM t returned a wrong word, cleared by a start
BIST      [0]      ``START``         WO              writing 1 starts March C- on all eight SRAMs, writing 0 does nothing and is no error
CLASS     [31:0]   ``CLASSES``       RW      none    bit c = 1 puts byte b in class c, class 31 is ignored by the tiles
TILE      [31:0]   word a            RW      none    configuration word (section 9.3)
========  =======  ================  ======  ======  ====================================================================================

``ID`` reads 0x4E467106. ``PSTATUS.CORE_RESET`` follows the reset state of
the core domain within 3 ``pclk`` cycles. Its synchronizer is not reset, so it
reads the true state from the first access after an APB reset.

``STATUS.BUSY`` covers an open packet (a beat without ``tlast`` accepted and
the packet not ended), the converter buffer, the issue register, the SRAM
stage, the class registers, the update stage and the halt, so it reads 1
until the last byte of the packet in progress has passed its accept snapshot.
The converter issues no
byte during a ``CLASS``, ``CLASS_ALL``, ``TILE`` or ``TILE_ALL`` access that
is served, nor while BIST runs. BIST performs 2,560 operations, one a cycle,
ten on each of the 256 words of every SRAM, and two cycles of compare follow.
``STATUS.BIST_RUNNING`` therefore reads 1 for the 2,562 ``clk`` cycles after
the cycle that serves the start, and ``BIST_DONE`` is 1 after them. BIST
leaves every word of a good SRAM at 0.

``STATUS.HALT_SEEN`` is added in release 1.3, and earlier releases read 0 in
bit 5. The halt is not seen at the ports, and ``STATUS.HALT`` shows it only
while it lasts, so this flag records it. It is set in every ``clk`` cycle in
which the halt is asserted. The ``clk`` cycle that serves a ``STATUS`` read
returns the flag and clears it (access RC), and a halt in that same cycle
sets it again. A driver that polls ``STATUS`` therefore learns of every halt
between two reads, however short. Only a served ``STATUS`` read and a core
reset clear the flag.

-------------------
Where requests meet
-------------------

APB transfers are served one at a time, and the core side decides each
core-side request from its own state at the cycle in which the request
arrives. The outcome of every case in which two requests meet on one address
or resource is listed below. Where the order is free, the table says so.

+----------------------------------------+----------------------------------------------------------------+
| Case                                   | Outcome                                                        |
+========================================+================================================================+
| ``CLASS``, ``CLASS_ALL``, ``TILE`` or  | Refused. The transfer completes with ``apb_pslverr`` = 1 and   |
| ``TILE_ALL`` access, or a BIST start,  | has no effect. The stream is not disturbed.                    |
| while ``CTRL.ENABLE`` is 1             |                                                                |
+----------------------------------------+----------------------------------------------------------------+
| The same requests while                | Refused in the same way. ``BUSY`` stays 1 while a halt is      |
| ``CTRL.ENABLE`` is 0 and               | asserted, so a host that never drains the match stream keeps   |
| ``STATUS.BUSY`` is 1                   | these requests refused until a core reset.                     |
+----------------------------------------+----------------------------------------------------------------+
| Any class memory or tile configuration | Refused in the same way.                                       |
| access while BIST runs                 |                                                                |
+----------------------------------------+----------------------------------------------------------------+
| A second BIST start while BIST runs    | Refused in the same way. The running BIST continues.           |
+----------------------------------------+----------------------------------------------------------------+
| ``CTRL.ENABLE`` = 1 written while BIST | Refused in the same way. ``ENABLE`` stays 0. Writing           |
| runs                                   | ``ENABLE`` = 0 while BIST runs completes without error and     |
|                                        | changes nothing.                                               |
+----------------------------------------+----------------------------------------------------------------+
| ``BIST`` written with bit 0 = 0        | Completes without error and has no effect, whatever the state  |
|                                        | of the engine or BIST, unless the core is in reset (row        |
|                                        | below).                                                        |
+----------------------------------------+----------------------------------------------------------------+
| ``CTRL.ENABLE`` = 0 written while a    | Completes without error. Beats of the packet are accepted and  |
| packet is in progress                  | scanned up to and including its ``tlast`` beat, and            |
|                                        | ``s_axis_tready`` then stays 0. Events of the packet are       |
|                                        | delivered.                                                     |
+----------------------------------------+----------------------------------------------------------------+
| ``CTRL.ENABLE`` = 1 written while the  | Completes without error. The converter keeps accepting beats,  |
| tail of a packet is still being        | and the packet boundary has no effect.                         |
| accepted                               |                                                                |
+----------------------------------------+----------------------------------------------------------------+
| ``ID``, ``PSTATUS``, ``CTRL`` or       | Served normally. No APB access changes the byte or match       |
| ``STATUS`` access while streaming      | stream, apart from the effect of ``CTRL.ENABLE`` itself.       |
+----------------------------------------+----------------------------------------------------------------+
| Core-side access while the core is in  | Refused with ``apb_pslverr``, no effect.                       |
| reset, as ``PSTATUS.CORE_RESET`` shows |                                                                |
| it                                     |                                                                |
+----------------------------------------+----------------------------------------------------------------+
| Core-side access that starts within    | Order free. It is either refused as in the row above or served |
| about 3 ``clk`` and 3 ``pclk`` cycles  | normally. Software waits for ``PSTATUS.CORE_RESET`` = 0 before |
| after ``rst_n`` rises                  | its first core-side access.                                    |
+----------------------------------------+----------------------------------------------------------------+
| ``rst_n`` falls during a core-side     | Order free. The transfer completes normally if its acknowledge |
| access                                 | reached the ``pclk`` side before the core reset did, and with  |
|                                        | ``apb_pslverr`` otherwise. After ``apb_pslverr`` a write may   |
|                                        | or may not have taken effect. After the reset the core side    |
|                                        | serves no request until it has seen the request level low, so  |
|                                        | the interrupted request is never served twice.                 |
+----------------------------------------+----------------------------------------------------------------+
| ``presetn`` falls during a core-side   | The transfer is abandoned (``apb_pready`` stays 0 during the   |
| access                                 | reset). The core side finishes the access, and a write may or  |
|                                        | may not take effect. After the reset the ``pclk`` side waits   |
|                                        | for the acknowledge to fall before it sends a request, so the  |
|                                        | first access after the reset takes longer but is served        |
|                                        | normally.                                                      |
+----------------------------------------+----------------------------------------------------------------+
| APB access in the first ``pclk`` cycle | ``apb_pready`` stays 0 until the synchronizer releases, within |
| after ``presetn`` rises                | 3 ``pclk`` cycles. The transfer then completes normally.       |
+----------------------------------------+----------------------------------------------------------------+
| ``rst_n`` falls while beats or events  | Within 3 ``clk`` cycles ``s_axis_tready`` and                  |
| are in flight                          | ``m_axis_tvalid`` fall to 0, also while an event is presented  |
|                                        | and not yet taken. Buffered beats, bytes, snapshots and queued |
|                                        | events are discarded. No beat is accepted while the core is in |
|                                        | reset.                                                         |
+----------------------------------------+----------------------------------------------------------------+
| Beats after ``rst_n`` rises            | ``s_axis_tready`` stays 0 until ``CTRL.ENABLE`` is written to  |
|                                        | 1. The first beat accepted then begins a packet, and the first |
|                                        | packet has tag 0. The parser must not send the rest of a       |
|                                        | packet that the reset interrupted.                             |
+----------------------------------------+----------------------------------------------------------------+
| ``presetn`` while streaming            | No effect on the byte or match stream.                         |
+----------------------------------------+----------------------------------------------------------------+
| ``rst_n`` while BIST runs              | BIST stops, and ``BIST_RUNNING``, ``BIST_DONE`` and            |
|                                        | ``BIST_FAIL`` read 0. The class memory contents are not        |
|                                        | defined and must be reloaded.                                  |
+----------------------------------------+----------------------------------------------------------------+
| ``m_axis_tready`` held low while bytes | The match queue fills and asks for a halt when 4 or fewer      |
| flow                                   | entries are free. The halt stops byte issue, the converter     |
|                                        | buffer fills, and ``s_axis_tready`` falls. No event is dropped |
|                                        | and no byte is lost or repeated. Order is kept.                |
+----------------------------------------+----------------------------------------------------------------+
| A tile's ``hold`` and the match queue  | One halt results. The outcome is the same as for either alone. |
| level at the same time                 |                                                                |
+----------------------------------------+----------------------------------------------------------------+
| Write to ``CLASS_ALL`` or ``TILE_ALL`` | Writes the word into all eight SRAMs or tiles in the same      |
|                                        | transfer.                                                      |
+----------------------------------------+----------------------------------------------------------------+
| The halt is asserted in the ``clk``    | The read returns ``HALT`` = 1 and ``HALT_SEEN`` as it was      |
| cycle that serves a ``STATUS`` read    | before that cycle. The set wins over the clear, so             |
| (release 1.3)                          | ``HALT_SEEN`` is 1 afterwards and the next ``STATUS`` read     |
|                                        | returns 1.                                                     |
+----------------------------------------+----------------------------------------------------------------+
| Any other access while ``HALT_SEEN``   | ``HALT_SEEN`` is kept. This holds for refused accesses, for a  |
| is 1 (release 1.3)                     | ``STATUS`` write, which the ``pclk`` side refuses, and for     |
|                                        | every access to another register.                              |
+----------------------------------------+----------------------------------------------------------------+
| ``presetn`` falls during a ``STATUS``  | The transfer is abandoned as for any core-side access. If the  |
| read (release 1.3)                     | core side has taken the request, it serves the read and clears |
|                                        | ``HALT_SEEN``, and the value is lost with the response. A halt |
|                                        | before the abandoned read may therefore go unreported. The     |
|                                        | first ``STATUS`` read after the reset is served normally and   |
|                                        | reports every later halt.                                      |
+----------------------------------------+----------------------------------------------------------------+
| ``rst_n`` falls while ``HALT_SEEN`` is | The reset clears ``HALT_SEEN``, and a halt before it is not    |
| 1 (release 1.3)                        | reported. The first ``STATUS`` read served after the reset     |
|                                        | returns 0 in ``HALT_SEEN``, since the stream stays stopped     |
|                                        | until ``CTRL.ENABLE`` is written.                              |
+----------------------------------------+----------------------------------------------------------------+

----------
Test ports
----------

``scan_en`` = 1 selects scan shift, with ``clk`` and ``pclk`` at 10 ns, and
also enables every clock gate. In functional mode it is held at 0, and
``scan_in`` is then ignored. The top's chains are listed below, where i is the
number of the top chain.

==============  =======================================================  ========
Chain           Path                                                     Clock
==============  =======================================================  ========
0 to 15         chain i%4 of tile 2(i/4), then of tile 2(i/4)+1          ``clk``
16 to 18        the top's own ``clk`` flops                              ``clk``
19              the top's ``pclk`` flops                                 ``pclk``
==============  =======================================================  ========

In the RTL every ``scan_out`` bit is 0, because the chains are stitched in
layout. The length of each chain as stitched is given in the Snaefell-NFA
Specification, section 5.4, and its polarity (the kit's scan flop has only a
QN output) is recorded by the stitching.

--------------
Tile interface
--------------

Tile ports
~~~~~~~~~~

The tile ``nfa_tile`` is a hardened block with the ports below, all on
``clk``. Its parameter ``STATES`` is 262.

==================  =====  =====  ====================================================================
Name                Dir.   Width  Description
==================  =====  =====  ====================================================================
``clk``             in     1      core clock
``rst_sync``        in     1      synchronous reset, active high
``class_vec``       in     32     class vector of the current byte, registered in the spine
``byte_valid``      in     1      a byte is presented
``byte_sop``        in     1      the byte is the first of a packet
``halt``            in     1      hold the state update at this edge
``cfg_we``          in     1      one-cycle configuration write strobe
``cfg_addr``        in     12     configuration word address
``cfg_wdata``       in     32     configuration write data
``cfg_rdata``       out    32     registered read data
``event_valid``     out    1      the event register holds an event
``event_state``     out    9      state number
``event_offset``    out    16     byte offset within the packet
``event_tag``       out    16     packet tag
``event_ready``     in     1      the spine takes the event at this edge
``hold``            out    1      registered halt request, the snapshot FIFO is not empty
``chain_in``        in     4      chain bits from the previous tile
``chain_out``       out    4      active bits of states ``STATES``-4 to ``STATES``-1, from their flops
``scan_en``         in     1      scan enable and clock-gate test enable
``scan_in``         in     4      scan chain inputs
``scan_out``        out    4      scan chain outputs, 0 in the RTL
==================  =====  =====  ====================================================================

Tile timing
~~~~~~~~~~~

Every input is sampled at the rising edge of ``clk`` and every output comes
from a register, except ``chain_out``, which comes straight from the state
flops. The rules are the following.

* The state update happens at an edge at which ``byte_valid`` = 1 and
  ``halt`` = 0 are sampled, with ``class_vec`` and ``byte_sop`` of that edge.
  At every other edge the active vector, the counters, the offset and the tag
  hold. The next-state rule is given in the Snaefell-NFA Specification,
  section 2.
* A configuration word is written at an edge at which ``cfg_we`` = 1, from
  ``cfg_addr`` and ``cfg_wdata``. ``cfg_rdata`` after an edge holds the word
  at the ``cfg_addr`` sampled at that edge, as it was before any write at the
  same edge.
* The event register is loaded at an edge at which it is empty or
  ``event_ready`` = 1. An event is taken at an edge at which
  ``event_valid`` and ``event_ready`` are both 1. Events leave in byte order,
  lowest state first within a byte.
* ``hold`` after an edge is 1 if the snapshot FIFO held at least one entry
  before that edge. If ``hold`` rises at edge e, the tile must sample
  ``halt`` = 1 at edge e+2 and after, as long as ``hold`` stays 1. The top's
  registered halt does this, and the FIFO then never overflows.
* ``chain_out`` changes only at an update, and the tile that receives it must
  update at the same edge.
* A configuration write at an edge that also updates the state takes effect
  from the next update. The top never writes while bytes flow.
* ``rst_sync`` = 1 at an edge clears the active vector, the counters, the
  offset, the snapshot queue, the event register and ``hold``, and sets the
  tag to 0xFFFF. The configuration registers are not reset.

The tile's port budgets are given in the Snaefell-NFA Specification,
section 7.3.

Configuration word map
~~~~~~~~~~~~~~~~~~~~~~

The configuration words are listed below by ``cfg_addr``, one row per field.
Other addresses read 0 and ignore writes, and unused bits of a word read 0.

=====================  =======  ==============  =================================================
``cfg_addr``           Bits     Field           Meaning
=====================  =======  ==============  =================================================
0x000 + s, s < 262     [4:0]    class select    class bit of the state, 31 is the empty class
0x000 + s              [5]      self loop       the state stays active on its own class
0x000 + s              [6]      start anchored  start at the first byte of a packet
0x000 + s              [7]      start every     start at every byte
0x000 + s              [8]      accept          an active state gives an event
0x800 + l, l = 0 to 7  [8:0]    source          follow link source, 262 and above read 0
0x800 + l              [24:16]  destination     262 and above drive no state
0x800 + l              [31]     enable          the link is used
0x810 + u, u = 0 to 3  [8:0]    source S        repetition source, 262 and above are never active
0x810 + u              [24:16]  destination D   state that receives the repeat term, 262 and above drive no state
0x810 + u              [31]     enable          the unit is used
0x818 + u, u = 0 to 3  [7:0]    m               lower bound of the run, at least 1
0x818 + u              [15:8]   n               upper bound of the run
=====================  =======  ==============  =================================================

Through APB, word a of tile t is ``TILE[t][a]``, at the byte address
0x40000 + t x 0x4000 + a x 4. A state that is not used by any rule should be
written with class select 31 and no flags, so that it can never become
active.
