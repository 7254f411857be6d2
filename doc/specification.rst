==========================
Snaefell-NFA Specification
==========================

.. sectnum::
   :depth: 2

------
Design
------

Snaefell-NFA is the bit-parallel regular-expression engine of the DPI
SmartNIC. It scans one packet byte per core cycle at 1.0 GHz (8 Gb/s) against
rules that are compiled offline into position automata, and it reports every
match as a 64-bit event. The engine is built in ASAP7 as two hardened levels.
The tile ``nfa_tile`` is placed eight times, and the top ``nfa_engine`` holds
the tiles, eight class SRAMs and the shared logic.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 645323c, which sized the tile at 262 states
after the first sign-off of both levels (the first freeze was at commit
02c9090). From then on an RTL change needs a reason from a sign-off report, a
review finding or a failing test, and the change is recorded with it.

Release
~~~~~~~

Release 1.2 is the design and flow of commit 3b4a65c. Both levels give
SIGNOFF PASS in its release run R6, a whole sign-off of both levels from a
clean checkout followed by the project's own checks and the hand-off views.
Against release 1.1 (commit c456f39, release run R5), it keeps the RTL and
adds the spare cells of section 9, the two-cycle read-back of section 7.6
and the tree step of section 5.1. Release 1.1 had added M5 straps over the
engine's SRAM channels and a testbench check that the match stream is
work-conserving.

Release 1.3 is the design and flow of commit 32d16bb. It adds
``STATUS.HALT_SEEN`` to release 1.2's routed engine as a metal-only ECO
(section 9.2), with the RTL change as a patch that make applies to a copy
of the sources. In its release run R7 the tile, the engine and the ECO
engine each give SIGNOFF PASS. The tile and the base engine come out of R7
byte for byte as in R6, with the same figures, so the figures of this
document that name R6 hold for release 1.3's base levels as well; those of
the ECO engine are given in section 9.2.

Release 1.4 adds a 1.1 GHz speed grade of release 1.3's function, described
in section 10, and keeps the 1.0 GHz part as released. In its release run
R10 (commit a4d1d71) all five configurations, the tile, engine and ECO
engine at 1.0 GHz and both levels of the grade, give SIGNOFF PASS, and every
own check of both parts passes.

Data flow
~~~~~~~~~

The engine is one pipeline. A width converter takes 64-bit AXI4-Stream beats
from the packet parser and issues one byte per cycle. The byte addresses all
eight class SRAMs at once, one per tile. Each SRAM returns the byte's 32-bit
class vector, which is registered next to its tile. Every tile then updates
its active-state vector from the class vector in one cycle, and its match
encoder turns the accepting states of the byte into events. The top merges the
events of the eight tiles into a 64-bit AXI4-Stream to the host queues, and it
stops the byte stream when the match queue or a tile's snapshot queue fills.
Configuration, class memory and memory BIST are reached over APB on a separate
100 MHz clock.

Main figures
~~~~~~~~~~~~

The main figures are listed below. Cell counts are those of the first
synthesis, outlines are those of the routed layouts, and the plan's estimates
are given beside them.

==================================  ====================================================================
Item                                Value
==================================  ====================================================================
Core clock ``clk``                  1.0 GHz at SS (0.63 V, 100 C)
APB clock ``pclk``                  100 MHz, asynchronous to ``clk``
Scan shift                          100 MHz on ``clk`` and ``pclk``
Throughput                          1 byte per ``clk`` cycle without backpressure
Match latency                       9 cycles from byte issue (limit 12, section 4)
States per tile (``STATES``)        262 (192 to 384 accepted)
States per engine                   2,096
Cells per tile                      25,985 logic cells and 4,530 flops (estimate 26,000 cells)
Cells at the top, tiles excluded    about 8,300 (estimate 14,000, section 3.1)
Class SRAM                          8 x ``fakeram7_256x32``, 8.36 x 42.0 um
Tile outline                        127.872 x 62.640 um (estimate 132 x 66 um, section 6.1)
Engine outline                      L in a 709.344 x 377.190 um box (estimate 730 x 378 um, section 6.2)
==================================  ====================================================================

----
Tile
----

States and next-state logic
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tile holds ``STATES`` states (262, and the top never overrides the
parameter). Section 5.4 gives the reason for 262. Each state has a 5-bit class
select, a self-loop flag, a start-anchored flag, a start-every-byte flag, an
accept flag and an active bit. The class select picks one of the 32 class bits
of the current byte. Class select 31 is the empty class. It is forced to 0
inside the tile whatever the SRAM holds, so a state that selects it is never
active and can separate two branches of a rule that would otherwise shift into
each other.

The state update happens on a ``clk`` edge at which ``byte_valid`` is 1 and
``halt`` is 0. At any other edge the active vector, the repetition counters,
the byte offset and the packet tag hold. For the update of a byte whose
start-of-packet flag is P, the next active bit of state s is formed as
follows, where every term on the right is taken before the update.

::

    class_bit[s] = (sel[s] == 31) ? 0 : class_vec[sel[s]]
    begin[s]     = start_every[s] | start_anchored[s] & P
    carry[s]     = active[s-1] | self[s] & active[s] | follow[s] | repeat[s] | chain[s]
    next[s]      = class_bit[s] & (begin[s] | !P & carry[s])

The term ``active[-1]`` is 0. At the first byte of a packet every term that
carries state from earlier bytes is masked, so only start states can become
active, and an anchored start is enabled at that byte alone. If both start
flags are set, the state starts on every byte.

The class selects are static while the engine runs, so every multiplexer in
the loop is an AND-OR tree with a constant select. The RTL keeps the loop to
the source multiplexer, one OR level and the class AND (section 7.4).

Follow links and chain bits
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A rule's positions are laid out as consecutive states, so most transitions use
the shift from ``s-1``. Eight follow links per tile carry the others. Each
link l has a 9-bit source, a 9-bit destination and an enable.

::

    follow[s] = OR over l of (enable[l] & dest[l] == s & active[source[l]])

A source of ``STATES`` or above reads 0, and a destination of ``STATES`` or
above drives no state.

Each tile passes four chain bits to the next tile so that a rule can continue
across tiles. ``chain_out[k]`` is the active bit of state ``STATES-4+k``,
taken straight from its flop, and it arrives at the next tile as
``chain_in[k]``, where ``chain[s] = chain_in[s]`` for s = 0 to 3 and 0 for
every other state. A chain bit has no source multiplexer and no destination
decode, so the path between tiles is a flop, two ports, the channel wire and
one next-state gate level. Tile 0 receives zeros, and the chain outputs of
tile 7 are left open. All tiles update on the same edge under one halt, so the
chain bits stay aligned with the byte.

Repetition units
~~~~~~~~~~~~~~~~

Four repetition units per tile serve counted repetition. Unit u has a source
state S, a destination state D, bounds m and n, an enable and an 8-bit counter
``count_u``. On every update the counter takes a new value from the active
vector before the update.

::

    count_u <= P ? 0 : (active[S] ? sat255(count_u + 1) : 0)
    repeat[D] |= enable_u & active[S] & (m <= count_u + 1) & (count_u + 1 <= n)

``count_u + 1`` is computed with 9 bits. It is the length of the run of
consecutive bytes, ending at the previous byte, in which S was active. A run of
up to 255 bytes is counted exactly. A longer run leaves the counter at 255, and
``count_u + 1`` = 256 then exceeds every n. A source of ``STATES`` or above is
never active.

The rule compiler uses a unit under the following rules.

* S is a self-looping state of the counted class C, entered by the shift from
  S-1, and the class of S-1 excludes every byte of C. Instances of the
  repetition then cannot overlap.
* D is not S+1. The state after S is a separator with class select 31.
* m is at least 1.

A repetition that breaks these rules is unrolled into states.

The rule ``x[0-9]{2,3}y`` shows the counting rule. State 10 matches ``x`` and
starts on every byte, state 11 is ``[0-9]`` with its self loop, state 12 is a
separator with class 31, and state 13 is ``y`` with its accept flag. Unit 0 has
S = 11, D = 13, m = 2 and n = 3. The table below traces the bytes of ``x12y``
inside a packet. It gives the counter and ``active[11]`` before each update,
the bound term, and the two active bits after the update.

====  =======  ==========  =========  ==========  ==========  ==========
Byte  count    active[11]  count + 1  repeat[13]  active[11]  active[13]
====  =======  ==========  =========  ==========  ==========  ==========
x     0        0           1          0           0           0
1     0        0           1          0           1           0
2     0        1           1          0           1           0
y     1        1           2          1           0           1
====  =======  ==========  =========  ==========  ==========  ==========

At ``y`` the run of digits before it is 2 bytes long, which lies within the
bounds, so state 13 becomes active and the byte produces an event. By the same
rule ``x12y`` and ``x123y`` match. ``x1y`` does not (a run of 1), nor does
``x1234y`` (a run of 4), nor ``xqqy``, in which state 11 never becomes active.

Byte offset and packet tag
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each tile keeps a 16-bit byte offset and a 16-bit packet tag. A byte with P = 1
takes offset 0, and each following byte takes the previous offset plus one,
modulo 65,536. The tag is reset to 0xFFFF and is incremented on every byte with
P = 1, so the first packet after reset has tag 0. Both counters advance only on
updates and belong to the byte of that update. All eight tiles see the same
bytes, so their offsets and tags agree.

Match encoder and snapshot queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the edge after an update, if ``active & accept`` is not zero, the tile
takes a snapshot of the accept vector with the byte's offset and tag (the
accept snapshot stage). A working register holds one snapshot and is drained
lowest state first, one event per cycle, into the event register. The event
register holds {state, offset, tag} (9, 16 and 16 bits) and is loaded whenever
it is empty or being taken by the spine (``!event_valid | event_ready``). When
the last set bit of the working register moves to the event register, the
working register loads the next snapshot on the same edge, so events flow at
one per cycle without a bubble between bytes. Snapshots that arrive while the
working register is busy wait in a FIFO of D entries, in byte order.

The FIFO must absorb every snapshot that is still produced while a halt takes
effect. The tile raises ``hold``, a registered output, when the FIFO holds at
least a threshold number of entries, and the top turns any tile's ``hold``
into a registered ``halt`` that stops every update. The table below follows
the worst case, in which the working register drains nothing while the FIFO
count first reaches the threshold at edge t.

=====  ==============================  =====================================
Edge   Control                         Snapshot that arrives
=====  ==============================  =====================================
t      FIFO count reaches threshold    (the one that reached the threshold)
t+1    ``hold`` rises                  from the update at edge t
t+2    top ``halt`` rises              from the update at edge t+1
t+3    no update from here on          from the update at edge t+2
=====  ==============================  =====================================

At most three snapshots arrive after the count reaches the threshold, so the
threshold is D - 3. The threshold must be at least 1, because a threshold of 0
would hold the engine at all times, so the smallest queue is D = 4, with
``hold`` set while the FIFO holds at least 1 entry. The FIFO then never
overflows, and no match is dropped.

The tile has no assertion on the FIFO, because gate simulation starts from
random states. An overflow would overwrite a snapshot, whose events then never
arrive, and the testbench's scoreboard reports every missing event. A hold
threshold two entries late (``tests/faults/late_hold.patch``) failed nine of
the eleven testbench runs, and it is one of the planted faults of the tile's
sign-off.

Tag wrap
~~~~~~~~

An event must leave before its tag can be reused. An event waits longest when
its tile's working register and all D FIFO entries hold snapshots in which
every state accepts, and the merge serves all eight tiles in turn. It then
waits at most 8 x (D + 1) x ``STATES`` = 8 x 5 x 262 = 10,480 cycles. The tag
needs 65,536 packets to wrap, and every packet takes at least one cycle, so the
tag cannot wrap while an event waits. Host backpressure does not lengthen the
bound counted in updates, because the match queue's almost-full level halts
every update while the queue cannot drain. The testbench checks, for every
event, the distance between its tag and the tag of the current packet.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

The state words, follow links, repetition units and bounds are written through
a 12-bit word address (``cfg_addr``) with a one-cycle strobe. Reads are
registered, with one cycle of latency. The configuration word map is given in
the Snaefell-NFA Interface, section 9.3. These registers and the class memory
have no reset and keep their contents through a core reset. After power-up
software must write every configuration word before it sets ``CTRL.ENABLE``.
Each word has its own clock gate, which the write decode enables
(section 5.5).

---
Top
---

Units
~~~~~

The top contains the units below. The pipeline stage of each is given in
section 4.

====================  ============================================================================
Unit                  Function
====================  ============================================================================
Width converter       two-beat buffer, issues each byte whose ``tkeep`` bit is set
Class RAMs            ``class_ram`` around ``fakeram7_256x32``, read every cycle
Class registers       32 class bits, ``byte_valid`` and ``byte_sop``, one set next to each tile
Halt control          one registered halt from the tiles' ``hold`` and the match queue level
Event path            a two-entry buffer beside each tile and one at the corner for each tile
Match merge           round-robin grant over the eight tiles into the match queue
Match queue           16 events of 64 bits with an output register
Tile access           address, data and strobe registers and a read data register beside each tile
APB slave             register map in the ``pclk`` domain, handshake to the ``clk`` domain
Memory BIST           March C- on all eight SRAMs in parallel
Reset synchronizers   one ``reset_sync`` per domain, one registered reset copy per tile
====================  ============================================================================

The top synthesizes to 8,334 logic cells with 3,545 flops, not counting
buffers, ties, tiles and SRAMs, against the 14,000 cells estimated in the
plan. The first synthesis, before the read data registers of section 7.6,
gave about 7,900 cells and 3,289 flops. The top needs fewer cells than planned
because most of its logic is registers with a single level of selection in
front of them. The event path is 16 two-entry buffers of 41 bits, whose
entries are loaded through clock gates instead of hold multiplexers, and the
match queue's entries are gated in the same way. The merge is one AND-OR
level over eight requests, and the converter, class stages and register block
hold little logic besides their registers. The count is what the function
needs, and nothing was added or removed to bring it nearer the estimate.
The 256 flops of the read data registers beside the tiles were added after
the first placement (section 7.6).

Width converter
~~~~~~~~~~~~~~~

The converter buffers two 64-bit beats and issues the bytes whose ``tkeep``
bit is set, lane 0 first, one per cycle, into its issue register {byte, sop,
valid}. An idle converter issues a beat's first byte in the cycle after it
accepts the beat, and a continuous stream of full 8-byte beats gives one byte
in every cycle. The following rules set its behaviour at packet boundaries.

* ``sop`` marks the first byte issued after a beat with ``tlast``, and the
  first byte issued after a core reset.
* A beat with ``tkeep`` = 0 and ``tlast`` = 1 ends the packet with no byte.
* ``s_axis_tready`` is 1 when the core is out of reset, the buffer has room
  and either ``CTRL.ENABLE`` is 1 or the current packet has not ended.
* Clearing ``CTRL.ENABLE`` takes effect at a packet boundary. Beats of the
  current packet are accepted up to its ``tlast``, and ``s_axis_tready`` then
  stays 0.
* The first beat accepted after a core reset begins a packet. The parser must
  discard the rest of a packet that a core reset interrupted, because the
  engine cannot tell it from a new packet and would let anchored rules fire on
  it.

``STATUS.BUSY`` is 1 while a packet is open in the converter (a beat without
``tlast`` has been accepted and the packet has not ended), while a byte is in
the converter buffer, the issue register, the SRAM stage, a class register or
the update stage, and while ``halt`` is asserted. It therefore stays 1 until
the last byte of the packet in progress has passed its accept snapshot. Class
memory and tile accesses and BIST starts are refused while it is 1 (section
3.5), so configuration never changes between two bytes of one packet. The
converter also stops issuing bytes during every class memory and tile access
and while BIST runs, so the stream never shares the SRAM port or the
configuration bus with them.

Class memories and halt
~~~~~~~~~~~~~~~~~~~~~~~

Each class RAM is the ``class_ram`` wrapper around ``fakeram7_256x32``. It is
read every cycle with ``ce_in`` held at 1, because the kit's model drives X on
``rd_out`` while ``ce_in`` is low. Its address multiplexer selects the stream
(the issue register or its replay copy), an APB access or the BIST.

The halt is one register, set by the OR of the eight ``hold`` outputs and the
match queue's almost-full level. It is duplicated for fanout, with one copy
placed near each tile and one at the converter and SRAM stage, and all copies
load the same value on the same edge. The halt stops the byte issue, every
class register and every tile's update in the same cycle.

The SRAM's output register keeps clocking during a halt. If the SRAM took the
next address, the class vector of the byte waiting in front of the class
register would be overwritten and lost. During a halt the address multiplexer
therefore selects a register copy of the address that the SRAM captured last,
so the SRAM reads the same word again, and the valid and sop flags beside the
SRAM hold. When the halt ends, the class register takes the waiting byte and
the SRAM takes the next one, so no byte is lost or repeated.

Match merge and match queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each tile's event register feeds a spine event register next to the tile, a
two-entry skid buffer whose ready is registered back to the tile. The events
then pass a second two-entry buffer of the same kind at the corner and a
round-robin merge over the eight tiles into the match queue. The queue holds
16 events of 64 bits and has an output register that drives ``m_axis_tdata``
and ``m_axis_tvalid``. Every stage from a tile to the queue is valid/ready,
and the merge grants nothing while the queue is full, so no event is dropped
under any backpressure. The queue asks for a halt when 4 or fewer entries are
free. This level sets only how early the byte stream stops, since events
already in flight are held by valid/ready.

Events leave in byte order per tile, and in state order within a byte. The
order between tiles is set by the round-robin grant and is not specified. The
event format is given in the Snaefell-NFA Interface, section 4.1.

Configuration access
~~~~~~~~~~~~~~~~~~~~

The APB slave runs on ``pclk``. The ``ID`` and ``PSTATUS`` registers belong to
the ``pclk`` domain and answer without wait states, also while the core is in
reset. Every other register is on the core side and is reached over a
four-phase handshake. The request is a level from ``pclk`` and the
acknowledge a level from ``clk``, each crossing through a two-flop
``sync_bit``. Address, write data and direction stay stable while the request
is high, and read data and error stay stable while the acknowledge is high.
These synchronizers are not reset (section 5.3). A tile read passes the
tile's own read data register and a second register beside the tile before
it reaches the register block (section 7.6).

Class memory, tile configuration and BIST start share the SRAM port or the
tiles' configuration bus with the stream. An access to them is refused with
``apb_pslverr`` and no effect while ``CTRL.ENABLE`` is 1, while
``STATUS.BUSY`` is 1 or while BIST runs. Setting ``CTRL.ENABLE`` while BIST
runs is refused in the same way. The broadcast windows ``CLASS_ALL`` and
``TILE_ALL`` write all eight SRAMs or tiles with one access, so that words
common to every tile, such as those of the power virus, are written once. The
register map and the outcome of every collision are given in the Snaefell-NFA
Interface, sections 6 and 7.

Memory BIST
~~~~~~~~~~~

Writing 1 to ``BIST[0]`` runs March C- on all eight SRAMs in parallel, with
all-zero and all-one words. The elements are {up/down(w0); up(r0,w1);
up(r1,w0); down(r0,w1); down(r1,w0); up/down(r0)}, about 10 x 256 cycles for
the 256 words of each SRAM, plus the read latency. ``STATUS.BIST_FAIL[t]`` is
set if SRAM t returned a wrong word, and ``STATUS.BIST_DONE`` is set at the
end and stays set until the next start or reset. BIST overwrites the class
maps, and a good SRAM holds 0 in every word afterwards, so software reloads
the class memories after it.

--------------------
Pipeline and latency
--------------------

The stages from byte issue to the match stream are listed below. Cycle 0 is
the cycle in which the converter's issue register holds the byte, and each
row gives the clock edge at which the stage captures it.

====  ================================================  ================
Edge  Stage                                             Place
====  ================================================  ================
1     SRAM captures the address, flags beside it        spine or corner
2     class register (``class_vec``, valid, sop)        next to the tile
3     state update                                      tile
4     accept snapshot (working register)                tile
5     event register                                    tile
6     spine event register (skid buffer)                next to the tile
7     event register at the merge                       corner
8     merge into the match queue                        corner
9     ``m_axis_tvalid`` (queue output register)         corner
====  ================================================  ================

The first event of a byte reaches the output 9 cycles after issue, which
leaves 3 cycles against the 12-cycle limit. The testbench counts from the edge
at which the beat is accepted, one cycle before the issue, so its figure
``bench_match_latency_cycles`` reads 10 for the same path. A stage added for
distance is counted here before it is added. The limit binds the first event
of a byte when nothing is queued ahead of it. The output carries one event per
cycle, so the k-th event of one byte follows the first by at least k-1 cycles.

The match stream is also work-conserving, as stated in the Snaefell-NFA
Interface, section 4.3. The event register's load rule (section 2.5) is what
keeps a tile's next byte from losing a cycle when it reaches an empty event
register behind a full spine buffer. The testbench checks the rule at the
ports while the host has been ready throughout. The halt cannot be seen there,
so a byte that reaches a tile whose earlier events have not all been taken by
the ninth edge after the byte's issue counts as a possible halt. Later bytes
are then not judged until no event has been pending and no beat has been
accepted for 16 cycles, which empties the converter's two beats. The directed
run sends a burst to tiles 0 and 1 and, 40 bytes later, one to tile 0 alone,
timed so that the second burst meets exactly that case.

-----------------------
Clocks, resets and test
-----------------------

Clocks
~~~~~~

The engine has two clocks. ``clk`` runs at 1.0 ns in the functional mode
``func``, and ``pclk`` at 10 ns, asynchronous to ``clk``. In the scan shift
mode ``shift`` both run at 10 ns with ``scan_en`` held at 1. Every path
between the two domains passes a ``sync_bit`` or carries data that is held
stable by the handshake (section 7.7).

The top's clock tree reaches the tiles' clock pins early by the tile's own
insertion delay, so that the skew over all registers of both levels stays
within 100 ps. Tiles 3 and 4 share one clock buffer placed between their
clock pins, so the skew across the longest chain hop stays small. Each SRAM
clock pin has a buffer of its own beside it, which the tree balances as a
register of the register tree, instead of hanging on the tiles' macro tree.

The tree builder balances the branches behind clock gates only coarsely.
After it, the engine's flow evens the tree out in up to four rounds. A gate
or leaf buffer whose registers arrive more than 15 ps after the mean of the
top's registers takes its clock from the net one level higher, a tile whose
registers arrive that late loses the buffer that drives its pin alone, and
a leaf buffer whose registers arrive more than 15 ps early gets a BUFx4f at
its input. Tile pins that come out early are padded after global routing.

The skew that the 100 ps target holds is measured between every launching
and capturing register pair of both levels, from the flat timing of both
levels' final netlists and extracted parasitics, at SS and at FF. It is the
launching register's clock arrival less the capturing register's, with the
5% derates and the common path pessimism removal of the timing engine, and
without the clock uncertainty. The largest value over all timed pairs is
taken for setup and for hold checks. An SRAM clock pin counts as a register.
A clock gate does not, because it sits ahead of its own registers by the
depth of the tree that it drives, and its enable is timed as a slack. The
spread of all register arrivals, each taken midway between its early and
late arrival, is reported beside it for information.

The clock figures of both levels are listed below.

==========================================  ===================  ===========================
Figure                                      Value                Source
==========================================  ===================  ===========================
Tile port registers' mean insertion, SS     175.0 ps             sign-off of the routed tile
Tile port registers' mean insertion, TT     129.4 ps             sign-off of the routed tile
Tile port registers' mean insertion, FF     104.5 ps             sign-off of the routed tile
Tile port register skew, SS                 15.8 ps (limit 50)   sign-off of the routed tile
Skew between register pairs, SS             97.9 ps (limit 100)  flat timing of both levels
Skew between register pairs, FF             69.5 ps (limit 100)  flat timing of both levels
Arrival spread midway, SS, for information  67.9 ps              flat timing of both levels
Arrival spread midway, FF, for information  49.5 ps              flat timing of both levels
==========================================  ===================  ===========================

The figures are those of the release run R6.

Resets
~~~~~~

Both resets are active low and asynchronous at the pins. Each enters a
``reset_sync`` of two plain flops on its own clock, which gives a synchronous,
active-high reset. Assertion and release are both synchronous and take effect
within 3 cycles of the pin, because the kit's scan flops have no asynchronous
reset. The top feeds each tile's ``rst_sync`` from its own registered copy of
the core reset, placed near the tile, which adds one cycle.

All control state is reset (active vectors, counters, queues, valid flags,
``CTRL``, BIST state and the handshake). The tile configuration and the class
memories have no reset. The effect of each reset is given below.

=============  ====================================================================
Reset          Effect
=============  ====================================================================
``rst_n``      Resets the core domain. The stream input takes no beat and the
               match output shows no event while it lasts, and every byte, snapshot
               and event in flight is discarded. ``CTRL.ENABLE`` returns to 0, a
               running BIST stops, and the tags restart. Configuration and class
               memory keep their contents. The ``pclk`` domain keeps answering,
               ``PSTATUS.CORE_RESET`` reads 1, and core-side accesses complete
               with ``apb_pslverr``.
``presetn``    Resets the ``pclk`` domain. ``apb_pready`` stays 0 while its
               synchronized reset is active. Scanning continues, and ``CTRL`` and
               all core state are kept. A core-side access in flight is finished
               by the core, and the ``pclk`` side issues no new request until the
               acknowledge has fallen.
both           All control state of both domains is reset. Configuration and
               class memory keep their contents.
=============  ====================================================================

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

``rst_n`` and ``presetn`` must each be held low for at least 50 ns with both
clocks running. The RTL needs less, as listed below, and the rest of the
50 ns is margin.

=============  ===============================================================  ============
Reset          What must happen inside the pulse                                Time
=============  ===============================================================  ============
``rst_n``      three ``clk`` cycles for the ``reset_sync`` and the tile reset   about 23 ns
               copies, and two ``pclk`` periods, so that the APB side is
               certain to see the core reset
``presetn``    three ``pclk`` periods for the ``reset_sync``, one of them for   30 ns
               the asynchronous phase
=============  ===============================================================  ============

The handshake need not return to idle inside the pulse. The request
synchronizer on the ``clk`` side and the acknowledge and core-reset-status
synchronizers on the ``pclk`` side are not reset, on purpose, so that each
side sees the other's true level right after its own reset. After a core reset
the core side ignores a request until it has seen the request low, and after
an APB reset the ``pclk`` side issues no request until it sees the acknowledge
low. An access whose acknowledge reaches the ``pclk`` side before the core
reset does completes normally. Otherwise it completes with ``apb_pslverr``,
and which of the two happens is free. The testbench applies exactly 50 ns,
and ``+test=both_resets`` asserts the core reset, the APB reset and both
together in every ``clk`` cycle of a core-side write, from its setup cycle to
past its completion.

Scan
~~~~

The design uses full scan with the kit's scan flops. Chains are kept per
clock domain, so no lockup latch is needed, and they are stitched in layout by
placement order after the first global placement. Each tile has four chains.
The top has twenty. In the RTL the top wires the tile chains in pairs: top
chain i (0 to 15) enters chain i%4 of tile 2*(i/4), whose ``scan_out`` feeds
chain i%4 of tile 2*(i/4)+1, whose ``scan_out`` is ``scan_out[i]``. Top chains
16 to 18 hold the top's ``clk`` flops and chain 19 its ``pclk`` flops. These
four, and every tile ``scan_out``, are tied to 0 in the RTL until stitching.

The cap is 2,300 flops per chain (23 us of shift at 100 MHz). Because the
pairing is fixed in the top RTL, a top chain holds half the tile's flops.
The cap was 2,200 flops when the tile was first sized, and it then held the
tile at 252 states. It was raised so that the tile's size is set by its cell
count alone. The tile's flops are built up below. Each state costs 15 flops
(its active bit, its 9-bit word, a bit of the working register and a bit of
each of the four FIFO entries).

=====================================================  =======
Tile registers                                         Flops
=====================================================  =======
Active vector                                          262
State words (262 x 9 bits)                             2,358
Follow links (8 x 19 bits)                             152
Repetition units, bounds and counters                  172
Byte offset, packet tag and update flag                33
Working register with valid                            295
Snapshot FIFO (4 x 294 bits) with pointers and count   1,183
Event register with valid                              42
Read data register and ``hold``                        33
Total                                                  4,530
=====================================================  =======

The first synthesis gives the same 4,530 flops. ``STATES`` is the size whose
first synthesis comes nearest the 26,000-cell estimate. The counts of logic
cells, without buffers and ties, at the sizes synthesized are listed below.

======  ===========  =====
STATES  Logic cells  Flops
======  ===========  =====
256     25,652       4,440
257     25,598       4,455
258     25,983       4,470
259     25,891       4,485
260     25,870       4,500
261     25,928       4,515
262     25,985       4,530
263     26,025       4,545
264     26,665       4,560
======  ===========  =====

262 states come 15 cells under the estimate and 263 states 25 cells over it,
so 262 was chosen. Note that the count does not rise evenly with the size.

The top has 3,545 flops, 3,450 on ``clk`` and 95 on ``pclk``. The spare
flops of section 9 add 44 at the tile and 26 at the top (24 on ``clk``, 2 on
``pclk``). The chains as stitched have the lengths below.

=============  ===========================================  ===============
Chain          Contents                                     Flops
=============  ===========================================  ===============
tile, 0 to 3   a quarter of the tile's 4,574 flops          1,143 or 1,144
top 0 to 15    one chain from each tile of a pair           2,286 or 2,288
top 16         the top's ``clk`` flops                      1,157
top 17         the top's ``clk`` flops                      1,159
top 18         the top's ``clk`` flops                      1,158
top 19         the top's ``pclk`` flops                     97
=============  ===========================================  ===============

The kit's scan flop has only a QN output, so every flop inverts the shifted
data. Repair put an even number of inverters into some chains, which leaves
their polarity unchanged. The polarity of each chain is the parity of the
inversions on its scan path, which the stitching records, and the scan shift
simulation (``check-scan``) compares each chain's output against it.

Clock gating
~~~~~~~~~~~~

Clock gates are the kit's ICG behind the ``clock_gate`` wrapper, with the test
enable on ``scan_en``, so every flop shifts in scan mode. In the tile, the
configuration registers have a clock gate for each word (a state word, a link,
a unit or its bounds), enabled by its write decode, and the active vector is
gated on the update enable ``byte_valid & !halt`` or reset. The configuration
registers then switch only when they are written, which keeps the clock power
of the 2,358 state-word flops out of the running engine.

Clock tree of the 1.1 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 909 ps every picosecond of skew is lost from the period, so the grade's
engine lays out its clock from the floorplan and leaves only the register
trees to the tree builder. Tile 7's clock pin is about 650 um of wire from
the ``clk`` port, and every register of both levels must arrive together with
tile 7's registers. The tree is therefore a trunk that reaches all eight tile
pins at one time, with a short register tree beside each tile.

The trunk starts at a BUFx24 beside the port and runs on BUFx12f at most
100 um apart, on wires of twice the layer's width and spacing on M6 and M7.
It splits on the south spine at the point from which the way up the corner
channel to tile 0's pin equals the way along the spine to tile 7's pin
(x = 214 um). Each leg is a balanced tree over its four tiles, with every
branch midway between the two halves that it drives, so each tile pin lies
about 420 um of wire and the same number of trunk buffers from the split. A node
buffer 4 um below each tile pin drives the pin and the register tree of the
tile's region. Tiles 3 and 4 meet at the split. Register pairs in different
legs share the trunk up to the split, about 170 ps at SS, which the common
path pessimism removal takes off their skew (17.5 ps).

Every register, clock gate and SRAM clock buffer on ``clk`` joins the region
of the nearest tile clock pin, or the corner block's region, whose tree hangs
beside tile 3's node. The tree builder first builds the trees behind the
clock gates, then each region's tree from its tap, balanced against the delay
behind its gates, with a skew limit of 25 ps.

The tile's registers lag its clock pin by the tile's own insertion delay,
154 ps at SS (the middle of the tile model's clock tree path). The flow holds
every tile pin at the latest tile pin's arrival, and every region, SRAM clock
pin, clock gate and leaf buffer at that arrival plus the tile's delay. An
early one gets BUFx12f pads of about 16 ps each, at the tile's node where pin
and registers are both early. A late one loses its pad or takes its clock
from one level higher. The same balance runs again on the global routes.

``pclk`` has a tree of its own from a BUFx24 at its port, as in the 1.0 GHz
engine. A net behind a clock gate is given a tree only when it is listed:
left out, the APB hold gate drove its 51 registers on one net, at 70 ps of
clock slew at TT against 60 ps. Listed with ``pclk``'s own net in one call
(release run R8), the gated branch was not balanced and the skew between
``pclk`` register pairs reached 122.6 ps at SS. The gated nets therefore get
their trees first, and ``pclk``'s tree is built after them and balanced
against the delay behind the gate (14.0 ps at SS in release run R10).

The table below compares the tree builder's tree with the trunk on the same
grade tile. Insertion is the mean arrival at the top's registers, and skew is
taken between register pairs over both levels as for the 1.0 GHz part. The
figures come from the global routes (flat timing on estimated parasitics of
the engine with the tile's final-stage extraction, read at both corners), so
they are estimates.

====================================================  ==============  ==============
Figure                                                Tree builder    Trunk
====================================================  ==============  ==============
Top registers' insertion, SS / FF (ps)                521.2 / 346.9   533.3 / 329.1
Tile clock pins, SS / FF (ps)                         369.6 / 256.3   374.9 / 230.8
Cells from the port to a register                     12 to 17        14 to 20
Skew between register pairs, SS, setup / hold (ps)    119.7 / 114.9   79.8 / 82.4
Skew between register pairs, FF, setup / hold (ps)    94.1 / 88.1     48.4 / 54.8
Arrival spread midway, SS / FF (ps)                   76.8 / 62.3     35.9 / 30.1
Setup at SS after the clock tree (ps)                 -52.3           -47.3
Setup at SS after global routing (ps)                 +1.4            +5.1
Hold at FF after global routing (ps)                  +15.0           +15.0
====================================================  ==============  ==============

---------
Floorplan
---------

Tile outline
~~~~~~~~~~~~

The tile is 2:1 (wide) and is floorplanned at 52% utilization. The
utilization is set low because the class selects and follow-link sources are
wire-bound across the whole tile. The plan estimated 4,530 um2 of cells and
an outline of 132 x 66 um. The outline was sized from the first synthesis
instead, whose 3,598 um2 of cells, with the swap to scan flops, fill 52.3% of
the core. The tile as built in the release run R7 is listed below.

=============================================  ================================  ===================================
Item                                           Value                             Source
=============================================  ================================  ===================================
Die                                            127.872 x 62.640 um, 8,009.9 um2  routed tile
Core, 1.08 um inside the die                   125.712 x 60.480 um, 7,603.1 um2  routed tile
Utilization at the floorplan                   52.3%                             synthesis area with the scan swap
Placed cells                                   29,207, 4,417.1 um2               sign-off of the routed tile
Utilization after clock tree, repair and taps  58.5%                             sign-off of the routed tile
Cells on SLVT                                  0%                                own check of the threshold voltages
Cells on LVT                                   5.2%                              own check of the threshold voltages
=============================================  ================================  ===================================

The clock tree, repair and taps account for the growth from 52.3% to 58.5%.

Engine outline
~~~~~~~~~~~~~~

The engine is an L around the corner of the packet buffer's SRAM bank. The
west leg and the south leg each hold four tiles, and the shared logic sits in
the corner block where the legs meet. Stream in and APB enter on the outer
west edge near the south-west corner, and the match stream leaves on the
south edge near the same corner.

ASAP7 has a fixed gate direction, so a block cannot be turned by 90 degrees,
and every tile is wide in both legs. In the south leg the tiles stand in a row
with their long south edges on the south spine. In the west leg they are
stacked with their short west edges on the west spine, and each tile's buses
run from the spine along a channel below the tile to its pins on the south
edge. The tile pitches are whole numbers of pin tracks, 137.856 um along the
south leg and 72.624 um up the west leg, which leaves channels of 9.984 um
between tiles. The dimensions of the L as built are listed below.

===============================================================  ====================
Dimension                                                        Value
===============================================================  ====================
West spine (SRAMs 0 to 3, their halo and the vertical buses)     20 um
Tile width                                                       127.872 um
Channel between the west tiles and the notch                     10 um
West leg width, to the inside corner                             157.896 um
South spine (class, configuration and event buses)               24 um
Tile height                                                      62.640 um
South leg height, to the inside corner                           86.670 um
West leg above the inside corner, four pitches of 72.624 um      290.520 um
South leg east of the inside corner, with a 10 um east margin    551.448 um
Bounding box                                                     709.344 x 377.190 um, 267,557.5 um2
Notch                                                            551.448 x 290.520 um
Area of the L                                                    107,351 um2
===============================================================  ====================

The inside corner and the outline are rounded up to the placement site or
row. The channel along the notch runs from the top of
the west leg down to the south spine and separates tile 4 from the corner
block. After each tile moved onto its pin tracks, it is 10.008 um wide
beside tiles 1 and 3 and 10.032 um beside tiles 0 and 2. The notch is blocked
for placement and routing on every layer, supply straps included. It
belongs to the packet buffer, so the hand-off abstract obstructs the L only
and leaves the notch free on every layer.

Tile placement and chain hops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Tiles are placed as N or FN only. The west-leg tiles alternate between FN and
N so that each chain hop stays on one side of the leg. The placements of the
final layout are listed below, with the lower-left corner of each tile.

====  ===========  ===========  ==================  ===============================
Tile  Leg          Orientation  Origin (um)         Chain out to
====  ===========  ===========  ==================  ===============================
0     west, top    FN           (19.992, 314.544)   tile 1, west side, 72.6 um
1     west         N            (20.016, 241.920)   tile 2, east side, 72.6 um
2     west         FN           (19.992, 169.296)   tile 3, west side, 72.6 um
3     west, foot   N            (20.016, 96.672)    tile 4, inside corner, 82.7 um
4     south, west  N            (156.144, 24.000)   tile 5, 10.0 um
5     south        N            (292.272, 24.000)   tile 6, 10.0 um
6     south        N            (428.400, 24.000)   tile 7, 10.0 um
7     south, east  N            (564.528, 24.000)   none
====  ===========  ===========  ==================  ===============================

The hop from tile 3 to tile 4 turns round the inside corner of the L. It runs
10 um east through the notch channel and 72.7 um down from tile 3's
mid-height to tile 4's, 82.7 um from pin to pin. It is the longest chain hop,
and the chain-hop budget is set for it (section 7.5).

Macros, spines and pins
~~~~~~~~~~~~~~~~~~~~~~~

SRAMs 0 to 3 stand upright in the west spine beside their tiles, as FN with
their pins facing east, at x = 2.0 um and 4.992 um below their tile's origin,
so that the read data pins face the tile's channel. SRAMs 4 to 7 stand
upright in a row in the corner block, also FN, at x = 74.168, 92.168, 110.168
and 128.168 um and y = 27.984 um. Their pitch of 18 um leaves a column of
9.64 um beside each pin edge for the address multiplexer and the hold
buffers.

Each tile's class register, reset copy, configuration registers, read data
register and spine event buffer are held to a region below the tile's pins,
36 um either side of the pin centre and 10 um deep, so every tile sees the
same input timing. In the west leg this region lies in the channel below the
tile. The OR of the ``hold`` bits sits at the inside corner, and the halt
copies are placed freely between it and their tiles.

The tile has its class, configuration, event, control, clock and scan pins
centred on its south edge, ``chain_in`` at mid-height of its west edge and
``chain_out`` at mid-height of its east edge. Its supply pins are on M7. Its
signals route on M1 to M6. At the top, signals route on M1 to M7, and M8 and
M9 carry power only.

--------------
Timing budgets
--------------

Common constraints
~~~~~~~~~~~~~~~~~~

Both levels are constrained alike in the mode ``func`` (``clk`` at 1,000 ps,
``pclk`` at 10,000 ps). The figures below apply to both.

===================================  ===============================================
Item                                 Value
===================================  ===============================================
Setup uncertainty                    30 ps
Hold uncertainty                     8 ps
Derate                               5% early and late, on cells and nets
Driver on every input                ``BUFx4_ASAP7_75t_R``, clocks included
Load on every output                 5 fF
Minimum input and output delay       0 ps
Corners                              SS for setup, SS and FF for hold
===================================  ===============================================

Port budgets count from the mean clock arrival at the level's registers.
``scan_en`` is held at 0 in ``func`` and at 1 in ``shift``, where both clocks
run at 10 ns.

Engine port budgets
~~~~~~~~~~~~~~~~~~~

The engine's port budgets are listed below, as the delay outside the engine in
each direction.

==============  =============  ===========  ===============================================
Ports           Mode           Delay (ps)   Reason
==============  =============  ===========  ===============================================
``s_axis_*``    ``func``       400          parser adjacent to the west edge
``m_axis_*``    ``func``       550          host queues across the die
``apb_*``       ``func``       5,000        half the ``pclk`` period each way
``scan_in``     ``shift``      2,000        tester at 100 MHz
``scan_out``    ``shift``      2,000        tester at 100 MHz
``scan_en``     ``shift``      2,000        tester at 100 MHz
==============  =============  ===========  ===============================================

The stream ports have 570 ps inside the engine after uncertainty, which is
enough for the converter's first level of logic behind the input and for the
registered ``s_axis_tready``. The match outputs come straight from the queue's
output register.

Tile port budgets
~~~~~~~~~~~~~~~~~

The tile's ports are budgeted from the top's placement of the registers that
face them. The budgets and their reasons are listed below.

===========================================  ====  ==========  =============================================
Ports                                        Dir.  Delay (ps)  Reason
===========================================  ====  ==========  =============================================
``class_vec``, ``byte_valid``, ``byte_sop``  in    250         spine class register within 50 um of the pins
``halt``, ``rst_sync``                       in    250         per-tile copy placed near the tile
``cfg_we``, ``cfg_addr``, ``cfg_wdata``      in    250         spine register
``cfg_rdata``                                out   250         spine register
``event_ready``                              in    250         registered ready of the spine skid buffer
``event_valid``, ``event_state``,            out   250         spine event register
``event_offset``, ``event_tag``              out   250         spine event register
``hold``                                     out   700         long wire to the halt register copies
``chain_in``                                 in    600         previous tile's flop and the hop, up to 90 um
``chain_out``                                out   600         next tile's one gate level and flop
===========================================  ====  ==========  =============================================

A 250 ps port leaves 720 ps inside the tile after uncertainty. The longest
internal path behind it runs from ``class_vec`` through the buffer tree and the
32-to-1 class multiplexer into the next-state gate, about 385 ps at SS. The
spine register's clock-to-QN and 50 um of wire take about 170 ps of the 250 ps
outside.

State-update loop
~~~~~~~~~~~~~~~~~

The loop from an active flop through a follow-link source multiplexer, its
destination decode and the next-state logic back to an active flop is the
critical path of the tile. Its estimate at SS is built up below. Gate delays
are read from the kit's RVT tables at about 20 ps input slew and 3 fF load and
rounded up, and buffered wire is taken at 60 ps per 100 um. All are
estimates, and section 7.8 gives the routed timing.

====================================================================  ==========
Step                                                                  Delay (ps)
====================================================================  ==========
Clock to QN of the active flop, with its fanout buffer                115
Source multiplexer, 262 to 1 AND-OR tree, 5 levels of 35 ps           175
Wire across the tile to the source tree and back, 2 x 100 um          120
Fanout buffers to the 262 destination decodes, 2 levels               50
Destination AND with enable and static decode                         35
OR of the carry terms, 2 levels                                       70
Class AND with the start term, one complex gate                       40
Setup of the capturing scan flop                                      60
Data path and setup                                                   665
Late derate on the data path, 5%                                      30
Derate on the clock branches that are not shared                      10
Clock skew inside the tile                                            30
Required                                                              735
Available, 1,000 ps less 30 ps uncertainty                            970
Margin                                                                235
====================================================================  ==========

The repetition path reaches the same destination logic from the counter flops
through the 9-bit increment and the two bound compares (about 210 ps), which
is shorter than the source multiplexer and its wire, so the follow-link path
sets the loop. The routed tile's timing is given in section 7.8.

Chain hop
~~~~~~~~~

The chain bit from tile 3 to tile 4 crosses the inside corner. Its estimate
at SS, with the same assumed delays, is given below.

====================================================================  ==========
Step                                                                  Delay (ps)
====================================================================  ==========
Clock to QN of the state flop, with the output buffer                 140
Wire of the hop, 90 um                                                55
Input buffer in the next tile                                         25
One next-state gate level                                             40
Setup                                                                 60
Data path and setup                                                   320
Late derate, 5%                                                       16
Skew between the two tiles, the whole hierarchy budget                100
Uncertainty                                                           30
Required                                                              466
Margin against 1,000 ps                                               534
====================================================================  ==========

The tile's 600 ps port budgets agree with this path. The sending tile uses
140 ps of the 370 ps left inside it, and the receiving tile 125 ps of its
370 ps. The part outside each tile (195 ps on the input side and 180 ps on the
output side) lies well inside 600 ps. Because tiles 3 and 4 share a clock
buffer, the skew in practice is far below the 100 ps counted here. The hop as
routed is 82.7 um, and flat timing of both levels gives it +305.7 ps of setup
slack at SS in the release run R6.

Long top paths
~~~~~~~~~~~~~~

Two top paths cross most of the L. Their estimates use the same assumptions
and are listed below. The SRAM figure rests on the kit's typical-only model,
which sign-off derates by 10%.

==============================================  ================  ================
Step                                            ``hold`` (ps)     Class path (ps)
==============================================  ================  ================
Clock to output in the tile, with its buffer    140
OR of the nine halt requests                    70
Wire, 880 um from tile 0 to the copy at tile 7  530
SRAM 7 clock to output, 218 ps with 10%                           240
Wire, 540 um from the corner to tile 7                            325
Setup                                           60                60
Total                                           800               625
==============================================  ================  ================

The ``hold`` path is the tightest path of the two. The 660 ps outside the
tile fits the 700 ps budget of ``hold`` with 40 ps to spare, and the OR of the
``hold`` bits is therefore placed at the inside corner, where the longest hop
is shortest.

At the first top placement a third path missed by 195 ps, from the far
tiles' ``cfg_rdata`` to the read multiplexer of the register block at the
corner. The read data is therefore registered beside each tile (256 flops),
and the register block waits four ``clk`` cycles for a class or tile read,
which covers the added register. The stream does not use this path, so the
latency of section 4 is unchanged.

The register block captures the read data in ``response_rdata`` at the last
edge of that wait. The window's one-hot selects ``class_read`` and
``config_read`` are loaded at the end of the check cycle, and every tile's
class register and read register at least two edges before the capture.
All of them hold at the edge before it, because all SRAMs read the access's
address or the last issued byte and all tiles read the access's word. The
constraints therefore give the paths from these registers to
``response_rdata`` two cycles for setup. The project's own check
``check-read-window`` binds a monitor into the register block that fails a
capture if any of these registers changed at the edge before it. It
runs in the nine testbench runs that make class or tile reads, and it also
fails if a run captures no read.

Clock crossings and reset inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every path between ``clk`` and ``pclk`` ends at a ``sync_bit`` or carries
data that the handshake holds stable (address, write data and direction while
the request is high, read data and error while the acknowledge is high). Each
is bounded by a maximum delay of one ``clk`` period (1,000 ps), ignoring clock
latency, with its hold check removed, and each exception carries its reason in
the constraints. Held data is stable for at least two ``clk`` periods before
the request is seen on the other side, so one period bounds its skew against
the synchronized control. ``rst_n`` and ``presetn`` are asynchronous inputs
that drive only their ``reset_sync``, and their paths are bounded in the same
way.

Timing as built
~~~~~~~~~~~~~~~

The timing of the routed levels is listed below. Flat timing of both levels
is the project's own check (``check-flat-timing``), which reads the engine and
its eight tiles with the parasitics of both levels.

=====================================  ==============  =================================
Figure                                 Value           Source
=====================================  ==============  =================================
Tile setup slack, SS                   +18.0 ps        sign-off of the routed tile
Tile hold slack, FF                    +13.0 ps        sign-off of the routed tile
Engine setup slack, SS                 +27.2 ps        sign-off of the routed engine
Engine hold slack, FF                  +11.1 ps        sign-off of the routed engine
Setup slack of both levels, SS         +11.2 ps        flat timing of both levels
Hold slack of both levels, FF          +5.8 ps         flat timing of both levels
``response_rdata`` setup slack, SS     +223.1 ps       flat timing of both levels
Chain hop from tile 3 to tile 4, SS    +305.7 ps       flat timing of both levels
Tile read data path, far tiles         -195 ps, fixed  first top placement (section 7.6)
=====================================  ==============  =================================

Every ``response_rdata`` endpoint must keep 60 ps of setup slack at SS,
since an ECO may add a gate into one of them, and the flat timing fails
below it. The figures are those of the release run R6.

-----------------
Power and IR drop
-----------------

Power virus
~~~~~~~~~~~

The power virus is the power workload of both levels. It is the testbench run
``+test=virus``, with the following set-up.

* Every state of every tile is a start-every-byte state. Even states select
  class 0 and odd states class 1.
* The bytes alternate between 0x55 and 0xAA, and the class memories map 0x55
  to class 0 and 0xAA to class 1, with no other class bit set.
* State 0 of tile 0 accepts, and is active on every 0x55 byte, and state 1 of
  tile 0 accepts, and is active on every 0xAA byte. Exactly one accepting state
  of the engine is active per byte, so the engine reports one match per cycle.
* 20,000 bytes are sent in full 8-byte beats, and the host is always ready.

Every active flop then toggles on every cycle, and the match path runs at its
full rate. The run prints ``FIGURE bytes_per_cycle``,
``FIGURE match_latency_cycles``, and ``FIGURE virus_start_ns`` and
``FIGURE virus_end_ns``, which bound the steady window over which power is
taken. The tile's power is that of one placement under this run. Tile 0 is
taken, because it carries the engine's matches as well as the toggling state,
and at the top every placement is counted at that power. At sign-off of the
routed tile this power is 8.42 mW at TT, the sign-off's power corner (release
run R6).

IR budget
~~~~~~~~~

The limit is a static drop of 3% per rail at 1.25 times the power-virus power.
Static drop is linear in current, so the limit equals 2.4% at the virus power
itself, which is the power that sign-off measures. The drops of the two levels
add, and the budget is split between them as below. The millivolt figures are
taken at the typical corner's 0.70 V, at which sign-off analyses IR drop.

====================================================  =======  ==========
Share                                                 Drop     At 0.70 V
====================================================  =======  ==========
Top, bumps to tile pins and top cells                 1.6%     11.2 mV
Tile, M7 pins to its cells                            0.8%     5.6 mV
Total at the virus power                              2.4%     16.8 mV
Total at 1.25 times the virus power                   3.0%     21.0 mV
====================================================  =======  ==========

The top takes the larger share because it carries the whole engine's current
across the legs, and the inside corner lies farthest from the bumps. The
tile's grid is short, with its M7 pins over its whole area. Its M5 straps
stand at 2.7 um pitch. They were halved from 5.4 um after the drop estimated
before routing came to 0.85%, above the tile's share. The inside corner of
the top has bumps on one side only and the hottest flops, so the M8 and M9
straps there are at half their pitch for 80 um on either side of it. A
second set of M8 pairs runs over the whole L, 12 um after the first. The
west spine, with its SRAMs and clock leaves, has an M9 pair of its own at
8.2 and 12.2 um from the west edge; its VSS strap lies under the first bump
column's pads, which feed it directly. West of the inside corner, the rows of
the spine and of the corner block stand in channels about 6.6 um wide beside
the SRAMs, where the M5 pitch of 5.4 um leaves one strap pair per channel. A
second set of M5 pairs halves the pitch there to 2.7 um, leaving out a pair
whose via pads would touch a port on the south edge. The large clock buffers
in these channels had drawn their current along up to 4 um of M1 and M2
rail. The pairs are laid after the clock tree, before global routing, so
that they change only the routing.

The results of the release run R7 are listed below. The drop per placement
is the project's own check (``check-ir-maps``).

====================================  ========================================  ===================================
Figure                                Value                                     Source
====================================  ========================================  ===================================
Tile power under the virus, TT        8.42 mW                                   sign-off of the routed tile
Tile drop, share 0.8%                 VDD 0.21% (1.45 mV), VSS 0.20% (1.38 mV)  sign-off of the routed tile
Engine power under the virus, TT      94.8 mW with its tiles and SRAMs          sign-off of the routed engine
Engine drop, share 1.6%               VSS 1.15% (8.06 mV), VDD 0.85% (5.95 mV)  sign-off of the routed engine
Worst drop per placement, both added  1.02% (tile 6, VSS, 7.13 mV), limit 2.4%  own check of the drop per placement
SRAM power as counted                 2.82 to 2.85 mW each                      own check of the drop per placement
====================================  ========================================  ===================================

SRAM power
~~~~~~~~~~

The requirements count each SRAM at 2.0 mW. The sign-off analysis takes an
SRAM's power from its Liberty view and adds any configured macro power on top
of it. The Liberty view gives 1.345 pJ for each clock edge, which at 1.0 GHz
is 2.69 mW, plus 0.13 mW of leakage and the pin energy. Under the virus the
SRAMs are counted at 2.82 to 2.86 mW each. Adding 2.0 mW would count about
4.9 mW, so no extra macro power is configured, and the Liberty figure stands
as a conservative count above the 2.0 mW specified. The check of the drop per
placement reports the power used for each SRAM and fails if any is below
2.0 mW.

Bump map
~~~~~~~~

Supply comes from bumps at 40 um pitch over the L only, in a checkerboard of
VDD and VSS. Bump (i, j) is centred at (20 + 40 i, 20 + 40 j) um from the
lower-left corner of the bounding box and carries VDD where i + j is even, so
the first bump, at (20, 20) um, is VDD. A bump is placed where its whole 16 um
pad lies over the L. The map of the final outline is given below.

===================  =========================  ===================
Rows                 Columns                    Bumps
===================  =========================  ===================
j = 0 and 1          i = 0 to 17 (south leg)    36 (18 VDD, 18 VSS)
j = 2 to 8           i = 0 to 3 (west leg)      28 (14 VDD, 14 VSS)
Total                                           64 (32 VDD, 32 VSS)
===================  =========================  ===================

The M8 and M9 straps run in pairs at half the bump pitch, with a VDD strap
4 um before and a VSS strap 4 um after each bump row and column, so every pad
covers one strap of its own net. The IR analysis feeds each bump at three
points on its strap on M9, at its centre and 6 um to either side, 96 points
per net. The four VSS pads of the first column also feed the spine's VSS
strap at the same heights, which gives 108 points on VSS. The map is written
from the floorplan by the same rule (``flow/engine/bumps.toml``), so it moves
with the outline.

IR maps
~~~~~~~

The tile is analysed on its own from its M7 pins. The IR map of each of the
eight placements adds the top's drop at that tile's pins to the tile's own
map, and the worst point of each is compared with the 2.4% total. The results
are given in section 8.2.

-----------
Spare cells
-----------

Islands
~~~~~~~

Both levels carry islands of spare cells, so that a later fix can be made
in metal only. Each island is placed after the first global placement, at
the centroid of a share of the registers of the logic that is most likely to
change, and detailed placement then puts it on legal sites beside that
logic. The content of one island is listed below.

=========================  =====  ===========================================
Cell                       Count  Connection as placed
=========================  =====  ===========================================
``SDFHx1_ASAP7_75t_R``     2      D tied low, clock from the port, in a chain
``NAND2x1_ASAP7_75t_R``    2      inputs tied low
``NOR2x1_ASAP7_75t_R``     2      inputs tied low
``INVx1_ASAP7_75t_R``      2      input tied low
``AOI21x1_ASAP7_75t_R``    1      inputs tied low
``OAI21x1_ASAP7_75t_R``    1      inputs tied low
``AOI22x1_ASAP7_75t_R``    1      inputs tied low
``AO21x1_ASAP7_75t_R``     1      inputs tied low
``BUFx2_ASAP7_75t_R``      1      input tied low
``TIELOx1_ASAP7_75t_R``    2      each ties half of the island's inputs
=========================  =====  ===========================================

One island holds 15 cells and 1.79 um2. The gates and tie cells are marked
``dont_touch``, so no repair step removes or resizes them, and their outputs
are left open. The spare flops are left free, so the clock tree builder
clocks them like any other register, and the scan stitching puts them into
the chain of their clock domain. In the 1.1 GHz grade's engine they are
marked ``dont_touch`` for the length of each repair step and freed after
it, so that no repair sizes them and a net that a spare flop drives is
buffered instead. Their outputs are constant in functional
mode, and the gates do not switch, so the spares add only the flops' clock
power. The islands of each level are listed below.

======  =========================================  =======  =====  =======
Level   Beside                                     Islands  Cells  um2
======  =========================================  =======  =====  =======
tile    update logic (``u_update.active``)         10       150    17.93
tile    repetition units (``u_update.g_unit``)     4        60     7.17
tile    match logic (``u_match``)                  8        120    14.34
engine  APB slave (``u_apb``), on ``pclk``         1        15     1.79
engine  read-data register ``response_rdata``      1        15     1.79
engine  core registers (``u_registers``)           1        15     1.79
engine  halt control at the inside corner          1        15     1.79
engine  match queue (``u_queue``)                  1        15     1.79
engine  each tile's spine region                   8        120    14.35
======  =========================================  =======  =====  =======

The tile has 22 islands (330 cells, 39.45 um2) and the engine 13 (195 cells,
23.31 um2), about 1% of each level's standard-cell area. The outlines,
channels and grid are those of release 1.1.

An ECO uses the spares nearest the logic that it changes. It disconnects a
spare's inputs from the tie net, connects them and the spare's output to the
nets of the new function, and reroutes only the nets that it touched. No
cell is added, removed, moved or resized, so the base layers stay as made.
A spare flop keeps its clock, scan enable and chain position, and only its
D input and the loads of its output change.

First metal-only ECO
~~~~~~~~~~~~~~~~~~~~

Release 1.3 adds ``STATUS.HALT_SEEN`` (Snaefell-NFA Interface, section 6)
to release 1.2's routed engine in metal only. The RTL, model and testbench
change is the patch ``eco/halt_seen.patch``, which make applies to a copy of
the sources, so that ``rtl/`` still rebuilds release 1.2. The flag is one
register in the core registers: ``halt_seen`` takes ``halt | halt_seen &
~served`` and resets with the core, where ``served`` is the check cycle of a
``STATUS`` read, and ``STATUS[5]`` returns it.

The ECO stage (``flow/engine/eco_halt_seen.tcl``) runs on the engine's final
database as make rebuilds it. It takes the island nearest
``response_rdata[5]`` (``read_data_0``, 12.4 um from it) and connects seven
of its cells as listed below. The flop keeps the flag in the polarity of the
RTL's register, so the equivalence check pairs the two.

=======================  ==========================  ==============================================
Spare                    Function                    Inputs
=======================  ==========================  ==============================================
``nor2_0``               ``served``                  complements of the check state and of a STATUS read
``oai21_0``              ``halt | flag & ~served``   complement of the flag (QN), ``served``, complement of the halt
``nand2_0``, ``inv_0``   D of the flag               complement of the core reset, the term above
``flop0``                the flag                    scan chain and clock as placed
``inv_1``                the flag                    QN of ``flop0``
``ao21_0``               D of ``response_rdata[5]``  ``served``, the flag, the register's old D
=======================  ==========================  ==============================================

The nets that the gates read are found by their function of named
registers (``scripts/eco_nets.py``, checked over every value of each net's
support): the check state and the ``STATUS`` target from the register
block's ``state`` and ``access_target``, the read from ``access_write``, the
halt from ``halt_stream`` and the core reset from the reset synchronizer. Of
the nets that compute a function, the one with the fewest inputs to its
cone and the smallest span with the island is taken. Only the 14 nets whose
pins changed lose their wires, and global and detailed routing redo them.
No cell is added, removed, moved or resized. The rerouted nets lie on M1 to
M6, so release 1.3 changes the masks M1 to M6 and V1 to V5 against release
1.2, and every other layer, the cells and fill, the pins and the clock tree
stay as they were. Its own sign-off configuration (``nfa_engine-halt_seen``)
holds it to that with a ``[frozen]`` table.

The ECO engine's figures in the release run R7 are listed below, with the
base engine's of the same run.

=====================================  ====================  ====================
Figure                                 Base engine           ECO engine
=====================================  ====================  ====================
Setup slack, SS                        +27.2 ps              +27.2 ps
Hold slack, FF                         +11.1 ps              +11.1 ps
Flat setup at SS, hold at FF           +11.2 ps, +5.8 ps     +9.3 ps, +6.5 ps
Skew between register pairs, SS, FF    97.9 ps, 69.5 ps      97.9 ps, 69.6 ps
``response_rdata`` margin, SS          +223.1 ps             +198.3 ps (bit 5)
IR drop, VSS and VDD                   1.15%, 0.85%          1.15%, 0.85%
Power at the virus, TT                 94.8 mW               94.8 mW
Cells added, removed, moved, resized   \-                    0, 0, 0, 0
Nets rerouted                          \-                    14, on M1 to M6
=====================================  ====================  ====================

-----------------------
Speed grade at 1.1 GHz
-----------------------

A second SmartNIC product runs the engine at 1.1 GHz (909 ps, 8.8 Gb/s). The
grade is a second implementation of release 1.3's function, closed at
909 ps beside the 1.0 GHz part, which stays the production part and is built
and signed off as before.

What the grade is
~~~~~~~~~~~~~~~~~

The grade's engine is synthesized from the sources with
``eco/halt_seen.patch`` applied, as make copies them for the ECO, so
``STATUS.HALT_SEEN`` is ordinary logic in it. The tile's sources are not
touched by the patch. ``make GRADE=1100`` builds the grade into
``build/nfa_tile-1100`` and ``build/nfa_engine-1100`` with the settings of
``flow/grade-1100.mk``, which take precedence over the 1.0 GHz ones. No script
is copied, and every change to a shared script acts only under a setting that
the grade alone gives. The grade keeps the 1.0 GHz outlines, pins and their
order, channels, tile and SRAM places, bumps and grid; ``check-grade-floorplan``
compares them with the 1.0 GHz layouts. The engine's pins are placed from
``flow/engine/pins.txt``, the list of the 1.0 GHz floorplan's pin shapes that
``make engine-pins`` writes, since the pin placer would spread them by the
grade's own netlist; the grade's floorplan stops on a port missing from the
list. The tile is synthesized at 1000 ps, as the 1.0 GHz tile is: that
netlist fills the kept outline at the 52% target (52.3%), while synthesis at
909 ps sized cells up on ideal wires to 53.3%, which the layout's repair and
threshold-voltage stage then size again on placed wires.

The grade's configurations are ``signoff/nfa_tile-1100.toml`` and
``signoff/nfa_engine-1100.toml``. Their design descriptions are made by make
from the 1.0 GHz ones, with ``clk`` at 0.909 ns. The constraints take the
period from ``CLK_PERIOD``, which each configuration's ``func`` mode sets,
so one constraint file per level and mode serves both grades. The grade's
engine names the grade's tile views, GDS and sign-off report.

The testbench sets its clock by a half period in whole picoseconds, so every
run of the grade's testbench, the power workload included, is given
``+period_ns=0.908`` ahead of the sign-off's own argument, and runs at 908 ps,
slightly faster than the signed-off clock. ``check-bench-clock`` fails unless
every run of both levels' sign-off reports that clock.

Budgets at 909 ps
~~~~~~~~~~~~~~~~~

The core clock is 909 ps in ``func``, with the uncertainties of section 7.1
(30 ps setup, 8 ps hold), checked at SS and FF. ``pclk`` and scan shift stay
at 100 MHz. The engine's stream, match and APB budgets are unchanged in
absolute terms, because they describe where the parser and the queues are,
so the inside share shrinks to 479 ps on the stream and 329 ps on matches.

The tile's port budgets keep the top's part of each boundary path, which is
mostly wire and the spine registers' clock-to-output, and the tile's inside
share takes the 91 ps. They are listed below, with the share left inside the
tile after the uncertainty.

===========================================  ====  ==========  =============  ==============
Ports                                        Dir.  Delay (ps)  Inside, 1.0    Inside, 1.1
                                                               GHz (ps)       GHz (ps)
===========================================  ====  ==========  =============  ==============
``class_vec``, ``byte_valid``, ``byte_sop``  in    250         720            629
``halt``, ``rst_sync``                       in    250         720            629
``cfg_we``, ``cfg_addr``, ``cfg_wdata``      in    250         720            629
``cfg_rdata``                                out   250         720            629
``event_ready``                              in    250         720            629
``event_*`` outputs                          out   250         720            629
``hold``                                     out   700         270            179
``chain_in``                                 in    600         370            279
``chain_out``                                out   600         370            279
===========================================  ====  ==========  =============  ==============

Two boundary paths are tight at 909 ps. The class vector runs from the
spine's class register into the tile's next-state logic, and tile 7's
``hold`` crosses about 880 um of wire to the halt registers. Both are closed
by placement and buffering at the top. The class vector's SRAM read net, which
the repair leaves as it is, gets a buffer at each SRAM pin (256 in all), from
which the repair buffers the 400 um to a far tile's class register. The chain
hop keeps its margin of section 7.5.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Synthesis and the repair use RVT and LVT only. SLVT is set by a stage of its
own (``flow/vt_plan.tcl``) after the clock tree, with propagated clocks. The
cells of every path under the target slack (40 ps at placement) are set to
their SLVT twins of the same footprint, the worst path first and, among
equals, the cell with the largest delay first, in rounds of 2% of the level's
cells, until every path meets the target, a round gains nothing, or SLVT
reaches 25% of the cells, under the 28% that each level and both levels
together may have. At the top, clock gates at path ends may be set to SLVT
too, since a clock gate's enable needs some 90 ps of setup on LVT and about
15 ps less on SLVT. The stage ends with hold repair at both corners, with
the faster cells in place.

The routed engine's ECO repeats the swap on its own extraction: the cells
of every path under 45 ps are set to SLVT after the hold cells are in, up to
five paths an end and in rounds, since the sign-off read input paths up to
11 ps shorter in slack than the flow. Hold cells on those paths then take
their SLVT or else LVT twin where the hold slack through them, shift paths
included, stays at 10 ps, the most by which the sign-off has read a hold
path shorter than the ECO's extraction. On ``m_axis_tready`` into the match
queue's count, whose register is clocked about 55 ps after the input's
reference register at FF, two such cells are needed for hold and took 74 ps
of the path at SS as RVT (run G9). Both are on SLVT in release run R10.
Setup repair removes no buffers in the grade, so that every port keeps its
buffer.

Clock tree
~~~~~~~~~~

The grade's engine clock is a planned trunk with a register tree per tile
region, described in section 5.6. The tile's own tree is built as for the
1.0 GHz part.

Timing and power as built
~~~~~~~~~~~~~~~~~~~~~~~~~

The release run R10 signs off both levels of the grade and gives the
figures below, against release 1.3's. Flat timing and skew are the
project's own checks over both levels on the sign-off's extraction.

==========================================  =====================  =====================  ==========
Figure                                      Release 1.3 (R7, R10)  Grade                  Run
==========================================  =====================  =====================  ==========
Tile setup at SS, hold at FF                +18.0 / +13.0 ps       +24.9 / +8.7 ps        R10
Engine setup at SS, hold at FF              +27.2 / +11.1 ps       +14.5 / +8.6 ps        R10
Flat setup at SS, hold at FF                +11.2 / +5.8 ps        +7.4 / +8.6 ps         R10
Skew between clk register pairs, SS         97.9 ps                90.6 ps                R10
Skew between clk register pairs, FF         69.5 ps                62.2 ps                R10
Skew between pclk register pairs, SS        13.3 ps                15.5 ps                R10
Tile power at the virus                     8.42 mW                9.97 mW                R10
Engine power at the virus                   94.8 mW                110.6 mW               R10
Tile IR drop, VDD / VSS                     0.21% / 0.20%          0.23% / 0.23%          R10
Engine IR drop, VSS / VDD                   1.15% / 0.85%          1.21% / 0.93%          R10
IR drop per placement, worst                1.02%                  1.18%                  R10
SLVT share, tile / top / all levels         0% / 0% / 0%           5.7% / 2.1% / 5.5%     R10
==========================================  =====================  =====================  ==========

The skews are the larger of the setup and hold figures. The stream input
``m_axis_tready`` into the match queue binds the engine: the queue's
registers get their clock 84 ps before the mean arrival at SS and 52 ps
after it at FF, so the input needs hold cells at FF, and the flat check
refers the input's budget to the mean ``clk`` arrival over both levels'
registers, 7.3 ps later than over the top's alone.

-------
Targets
-------

The targets of the engine, the results as built and the check that holds
each are listed below. The checks named with ``check-`` are the project's own
checks of the final layouts, run on both levels as sign-off exported them.

====================================  =============================  =========================================================  ==========================================
Target                                Value                          Result (release runs R6 and R7)                            Checked by
====================================  =============================  =========================================================  ==========================================
Clock period                          1.0 ns at SS                   tile +18.0 ps, engine +27.2 ps, both levels +11.2 ps       sign-off timing, ``check-flat-timing``
Setup and hold uncertainty            30 ps and 8 ps                 counted in every slack here                                sign-off timing, both levels
Hold                                  0 or more at SS and FF         tile +13.0 ps, engine +11.1 ps, both levels +5.8 ps at FF  sign-off timing, ``check-flat-timing``
Port budgets                          sections 7.2 and 7.3           counted in every slack here                                sign-off timing
Read-data margin                      60 ps at SS                    +223.1 ps at worst                                         ``check-flat-timing``
Skew between register pairs           100 ps or less                 97.9 ps at SS, 69.5 ps at FF                               ``check-flat-timing``, ``check-targets``
Tile outline                          8,010 um2 or less              8,009.9 um2                                                sign-off ``die_area_um2``
Engine outline                        267,558 um2 or less            267,557.5 um2                                              sign-off ``die_area_um2``
Tile utilization                      52%                            52.3%, 58.5% when routed                                   ``check-targets``
Spare cells                           about 1% of the cell area      tile 39.45 um2, engine 23.31 um2                           layout log, section 9
Channels between tiles                10 um or less                  9.98 um                                                    ``check-targets``
Cells on SLVT                         28% or less                    0% in both levels                                          ``check-targets``
Routing layers                        tile M1-M6, top M1-M7          no signal wire above them                                  sign-off routing limits
Power layers                          M8 and M9 only at the top      no signal wire on them                                     ``check-targets``
Static IR drop at the virus power     tile 0.8%, top 1.6%            tile 0.21%, top 1.15%                                      sign-off IR drop
IR drop per placement                 2.4% in total                  1.02% (tile 6, VSS)                                        ``check-ir-maps``
Match latency, first event of a byte  12 cycles or less              9 cycles, 10 as the testbench counts                       ``bench_match_latency_cycles``
Throughput under the virus            0.995 bytes per cycle or more  1.0, also on the final netlists                            ``bench_bytes_per_cycle``, gate simulation
Scan chain length                     2,300 flops                    2,288 at most                                              ``check-scan``
Control outputs after reset           known, with no X               none unknown                                               ``check-xcheck``
====================================  =============================  =========================================================  ==========================================
