==========================
Snaefell-NFA Design Review
==========================

.. sectnum::

--------
Findings
--------

The plan of the engine was reviewed against its requirements before design
work began, by reviewers who had no part in it. They worked concrete cases
through the plan and recomputed its budgets, and each finding below comes
with the case that fails. Rows 1 to 12 are the findings of that review, and
rows (a) to (d) come from a second reading of the corrected plan. The plan was
fixed as the table states, and the Snaefell-NFA Specification describes the
result. The table gives each failing case, its severity, the fix or the
reason for none, and the testbench run or check that covers it. Testbench runs
are named by their plusargs.

+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| No.  | Failing case                             | Severity | Fix, or reason for none                  | Covered by                     |
+======+==========================================+==========+==========================================+================================+
| 1    | A halt that starts in the cycle after    | high     | During a halt each SRAM's address        | ``+test=halts`` (halts in      |
|      | ``a`` of ``xabc`` lets the SRAM take the |          | multiplexer selects a copy of the        | every other cycle, also inside |
|      | next address. The class vector of ``a``  |          | address it last captured, and the valid  | a three-byte match), checked   |
|      | is lost and that of ``b`` is used twice, |          | and sop flags beside it hold. ``ce_in``  | against the model              |
|      | so rule ``ab`` is missed and ``bb``      |          | stays 1.                                 |                                |
|      | matches.                                 |          |                                          |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| 2    | Rule ``a(b|c)d`` laid out as consecutive | high     | Class select 31 is the empty class,      | ``+test=directed``             |
|      | states matches ``abcd``, because the     |          | forced to 0 in the tile, and serves as a | (alternation inside a rule),   |
|      | shift from b into c cannot be cut.       |          | separator state.                         | ``+test=random +seed=1``,      |
|      |                                          |          |                                          | ``+test=random +seed=2``       |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| 3    | Anchored rules cannot be written.        | medium   | Separate start-anchored and start-every  | ``+test=directed`` (anchored   |
|      | ``^SSH-`` matches at offset 8 of ``GET   |          | flags per state.                         | rules)                         |
|      | /SSH-2.0``, since a start state is       |          |                                          |                                |
|      | enabled on every byte.                   |          |                                          |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| 4    | One counter per unit loses overlapping   | medium   | A unit serves only a repetition whose    | ``+test=directed`` (both       |
|      | instances. ``x.{2}y`` misses ``xxzy``    |          | instances cannot overlap. The rule       | kinds), ``+test=random         |
|      | when the counter restarts, and           |          | compiler unrolls every other repetition  | +seed=1``, ``+test=random      |
|      | ``xzxzzy`` while it is busy.             |          | into states.                             | +seed=2``                      |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| 5    | A class memory read at word 0x41 while   | medium   | Class memory and tile accesses and BIST  | ``+test=apb`` (responses       |
|      | the engine runs either misclassifies a   |          | start are refused with ``apb_pslverr``   | checked, matching unchanged)   |
|      | byte in one tile or never completes, and |          | while ``CTRL.ENABLE`` is 1. ``ENABLE``   |                                |
|      | a BIST start wipes the class maps.       |          | is refused while BIST runs. Row (a)      |                                |
|      |                                          |          | extends the refusal to ``STATUS.BUSY``.  |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| 6    | With an 8-bit tag, 512 events of packet  | medium   | 16-bit tag. The longest wait of an event | testbench assertion on the tag |
|      | 0 drain over 512 cycles while packets    |          | is 8 x (D + 1) x ``STATES`` = 10,240     | distance in every run,         |
|      | 256, 512 and 768 are issued with the     |          | cycles, far below the 65,536 packets of  | ``+test=many_accepts``         |
|      | same tag.                                |          | a wrap.                                  |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| 7    | Sixteen top chains cannot take 32 tile   | medium   | Twenty top chains: 16 of two tile chains | scan shift simulation through  |
|      | chains of about 900 flops and the top's  |          | each, 3 of top ``clk`` flops and 1 of    | every chain, chain lengths in  |
|      | own flops. A chain with three tile       |          | ``pclk`` flops, with a target of 2,200   | the specification              |
|      | chains passes 2,000 flops, and the       |          | flops. The present estimate of a paired  |                                |
|      | ``pclk`` flops need a chain of their     |          | chain is about 2,220 flops.              |                                |
|      | own.                                     |          |                                          |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| 8    | The 12-cycle latency cannot hold for     | medium   | The limit binds the first event of a     | ``+test=virus``                |
|      | every event of a byte. Five accepting    |          | byte. The k-th event follows at least    | (``match_latency_cycles``),    |
|      | states on one byte leave on cycles 9 to  |          | k-1 cycles later.                        | ``+test=random +seed=1`` and   |
|      | 13.                                      |          |                                          | ``+seed=2`` (each event        |
|      |                                          |          |                                          | against the model),            |
|      |                                          |          |                                          | ``+test=many_accepts``         |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| 9    | Configured macro power adds to the       | medium   | No macro power is configured, and the    | IR map script, which reports   |
|      | SRAM's Liberty power. Liberty already    |          | Liberty figure stands as a conservative  | each SRAM's power and fails    |
|      | gives about 2.9 mW, so 2.0 mW more would |          | count.                                   | below 2.0 mW                   |
|      | count about 4.9 mW per SRAM.             |          |                                          |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| 10   | The cell ceilings of the limits are      | medium   | None. The ceiling bounds synthesis       | utilization script at          |
|      | twice the estimates, so the size check   |          | settings, which can move the count by    | placement, outline goal after  |
|      | passes a tile that would not fit its     |          | half, and the floorplan is held by the   | RTL freeze                     |
|      | outline at 52% utilization.              |          | 52% utilization target and the outline   |                                |
|      |                                          |          | fixed at RTL freeze.                     |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| 11   | With the west tiles against the notch,   | medium   | A 10 um routing channel runs between the | floorplan check script, routed |
|      | the chain pins on their east edges face  |          | west leg's tiles and the notch.          | top                            |
|      | a blocked area, so the hops from tile 1  |          |                                          |                                |
|      | to 2 and from 3 to 4 cannot be routed.   |          |                                          |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| 12   | A chain hop made of a source             | medium   | Chain bits come straight from flops into | flat timing across both levels |
|      | multiplexer, 90 um of wire and a         |          | one gate level, and tiles 3 and 4 share  | at the slow and fast corners   |
|      | destination decode takes about 1,040 ps  |          | a clock branch. The hop is now estimated |                                |
|      | at RVT, which does not close with 100 ps |          | at 466 ps with the whole skew budget.    |                                |
|      | of skew.                                 |          |                                          |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| (a)  | Clearing ``ENABLE`` does not stop the    | high     | Clearing ``ENABLE`` takes effect at the  | ``+test=apb`` (``ENABLE``      |
|      | engine. With the match queue full and a  |          | packet boundary. ``STATUS.BUSY`` is 1    | cleared in a packet, accesses  |
|      | byte frozen by a halt, clearing          |          | until every issued byte has passed its   | while ``BUSY``),               |
|      | ``ENABLE`` and rewriting the class map   |          | accept snapshot, and configuration and   | ``+test=halts``                |
|      | races the halt's address replay, and a   |          | BIST are refused with ``apb_pslverr``    |                                |
|      | stop in the middle of a packet leaves    |          | while it is 1.                           |                                |
|      | old active bits.                         |          |                                          |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| (b)  | The repetition unit did not say which    | high     | A counting rule is defined (Snaefell-NFA | ``+test=directed`` (``x12y``,  |
|      | bytes it counts, so ``x[0-9]{2,3}y``     |          | Specification, section 2.3). ``count_u`` | ``x123y``, ``x1y``,            |
|      | could match ``xqqy`` or ``x1y``.         |          | + 1 is the length of the run of          | ``x1234y``, ``xqqy``)          |
|      |                                          |          | consecutive bytes, ending at the         |                                |
|      |                                          |          | previous byte, in which the source state |                                |
|      |                                          |          | was active, and the bounds m and n apply |                                |
|      |                                          |          | to it.                                   |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| (c)  | A class memory access while BIST drives  | medium   | Refused with ``apb_pslverr`` while BIST  | ``+test=bist``                 |
|      | the SRAM port collides with the BIST.    |          | runs, as is a second BIST start.         |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| (d)  | After a core reset in the middle of a    | medium   | The first beat accepted after a core     | ``+test=core_reset``,          |
|      | packet, the rest of the packet is        |          | reset begins a packet. The parser must   | ``+test=both_resets``          |
|      | scanned as a new packet, and anchored    |          | discard the rest of an interrupted       |                                |
|      | rules fire on it.                        |          | packet, which is an integration rule.    |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+

---------------
Covering checks
---------------

The checks named in the table other than testbench runs are listed below.

=====================================  ==========================================================
Check                                  What it holds
=====================================  ==========================================================
Scan shift simulation                  every chain shifts a pattern through, with its polarity
Flat timing across the levels          chain hops and tile port paths with both levels' parasitics
Floorplan check script                 utilization, keep-outs, pin sides, macro orientation, chains
IR map script                          drop per placement, and the power counted for each SRAM
Utilization script                     tile utilization and the share of SLVT cells
=====================================  ==========================================================
