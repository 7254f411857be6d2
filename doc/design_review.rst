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
rows (a) to (d) come from a second reading of the corrected plan. Rows (e)
and (f) were found while the design was built, at the first top placement and
at the first synthesis, and row (g) when the RTL was compared with the plan.
The design was fixed as the table states, and the Snaefell-NFA Specification
describes the result. The table gives each failing case, its severity, the
fix or the reason for none, and the testbench run or check that covers it.
Testbench runs are named by their plusargs, and the project's own checks by
their make targets.

+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| No.  | Failing case                             | Severity | Fix, or reason for none                  | Covered by                         |
+======+==========================================+==========+==========================================+====================================+
| 1    | A halt that starts in the cycle after    | high     | During a halt each SRAM's address        | ``+test=halts`` (halts in every    |
|      | ``a`` of ``xabc`` lets the SRAM take the |          | multiplexer selects a copy of the        | other cycle, also inside a         |
|      | next address. The class vector of ``a``  |          | address it last captured, and the valid  | three-byte match),                 |
|      | is lost and that of ``b`` is used twice, |          | and sop flags beside it hold. ``ce_in``  | ``+test=many_accepts`` (halts from |
|      | so rule ``ab`` is missed and ``bb``      |          | stays 1.                                 | the snapshot queues), each checked |
|      | matches.                                 |          |                                          | against the model                  |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| 2    | Rule ``a(b|c)d`` laid out as consecutive | high     | Class select 31 is the empty class,      | ``+test=directed`` (alternation    |
|      | states matches ``abcd``, because the     |          | forced to 0 in the tile, and serves as a | inside a rule), ``+test=random     |
|      | shift from b into c cannot be cut.       |          | separator state.                         | +seed=1``, ``+test=random          |
|      |                                          |          |                                          | +seed=2``                          |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| 3    | Anchored rules cannot be written.        | medium   | Separate start-anchored and start-every  | ``+test=directed`` (anchored       |
|      | ``^SSH-`` matches at offset 8 of ``GET   |          | flags per state.                         | rules)                             |
|      | /SSH-2.0``, since a start state is       |          |                                          |                                    |
|      | enabled on every byte.                   |          |                                          |                                    |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| 4    | One counter per unit loses overlapping   | medium   | A unit serves only a repetition whose    | ``+test=directed`` (both kinds),   |
|      | instances. ``x.{2}y`` misses ``xxzy``    |          | instances cannot overlap. The rule       | ``+test=random +seed=1``,          |
|      | when the counter restarts, and           |          | compiler unrolls every other repetition  | ``+test=random +seed=2``,          |
|      | ``xzxzzy`` while it is busy.             |          | into states.                             | ``+test=many_accepts`` (units at   |
|      |                                          |          |                                          | both bounds and past saturation)   |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| 5    | A class memory read at word 0x41 while   | medium   | Class memory and tile accesses and BIST  | ``+test=apb`` (responses checked,  |
|      | the engine runs either misclassifies a   |          | start are refused with ``apb_pslverr``   | matching unchanged), ``+test=bist  |
|      | byte in one tile or never completes, and |          | while ``CTRL.ENABLE`` is 1. ``ENABLE``   | +sram_fault=5``                    |
|      | a BIST start wipes the class maps.       |          | is refused while BIST runs. Row (a)      |                                    |
|      |                                          |          | extends the refusal to ``STATUS.BUSY``.  |                                    |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| 6    | With an 8-bit tag, 512 events of packet  | medium   | 16-bit tag. The longest wait of an event | testbench check of the tag         |
|      | 0 drain over 512 cycles while packets    |          | is 8 x (D + 1) x ``STATES`` = 10,080     | distance in every run,             |
|      | 256, 512 and 768 are issued with the     |          | cycles, far below the 65,536 packets of  | ``+test=many_accepts``             |
|      | same tag.                                |          | a wrap.                                  |                                    |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| 7    | Sixteen top chains cannot take 32 tile   | medium   | Twenty top chains: 16 of two tile chains | ``check-scan`` (every chain        |
|      | chains of about 900 flops and the top's  |          | each, 3 of top ``clk`` flops and 1 of    | shifted, 2,190 flops at most), row |
|      | own flops. A chain with three tile       |          | ``pclk`` flops, with a target of 2,200   | (f)                                |
|      | chains passes 2,000 flops, and the       |          | flops. The paired chains hold 2,190      |                                    |
|      | ``pclk`` flops need a chain of their     |          | flops as built (row (f)).                |                                    |
|      | own.                                     |          |                                          |                                    |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| 8    | The 12-cycle latency cannot hold for     | medium   | The limit binds the first event of a     | ``+test=virus``                    |
|      | every event of a byte. Five accepting    |          | byte. The k-th event follows at least    | (``bench_match_latency_cycles``),  |
|      | states on one byte leave on cycles 9 to  |          | k-1 cycles later.                        | ``+test=random +seed=1`` and       |
|      | 13.                                      |          |                                          | ``+seed=2`` (each event against    |
|      |                                          |          |                                          | the model), ``+test=many_accepts`` |
|      |                                          |          |                                          | (first event timed, later ones     |
|      |                                          |          |                                          | spaced)                            |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| 9    | Configured macro power adds to the       | medium   | No macro power is configured, and the    | ``check-ir-maps``, which reports   |
|      | SRAM's Liberty power. Liberty already    |          | Liberty figure stands as a conservative  | each SRAM's power, 2.82 to 2.86 mW |
|      | gives about 2.9 mW, so 2.0 mW more would |          | count.                                   | as built, and fails below 2.0 mW   |
|      | count about 4.9 mW per SRAM.             |          |                                          |                                    |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| 10   | The cell ceilings of the limits are      | medium   | None. The ceiling bounds synthesis       | ``check-targets`` (utilization of  |
|      | twice the estimates, so the size check   |          | settings, which can move the count by    | the outline and of the routed      |
|      | passes a tile that would not fit its     |          | half, and the floorplan is held by the   | tile), floorplan check of the      |
|      | outline at 52% utilization.              |          | 52% utilization target and the outline   | placed tile                        |
|      |                                          |          | fixed at RTL freeze.                     |                                    |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| 11   | With the west tiles against the notch,   | medium   | A 10 um routing channel runs between the | ``check-targets`` (channels),      |
|      | the chain pins on their east edges face  |          | west leg's tiles and the notch.          | routing of the top at sign-off     |
|      | a blocked area, so the hops from tile 1  |          |                                          |                                    |
|      | to 2 and from 3 to 4 cannot be routed.   |          |                                          |                                    |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| 12   | A chain hop made of a source             | medium   | Chain bits come straight from flops into | ``check-flat-timing`` at SS and FF |
|      | multiplexer, 90 um of wire and a         |          | one gate level, and tiles 3 and 4 share  | (290 ps of slack on the hop from   |
|      | destination decode takes about 1,040 ps  |          | a clock buffer. The hop was estimated at | tile 3 to tile 4)                  |
|      | at RVT, which does not close with 100 ps |          | 466 ps with the whole skew budget.       |                                    |
|      | of skew.                                 |          |                                          |                                    |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| (a)  | Clearing ``ENABLE`` does not stop the    | high     | Clearing ``ENABLE`` takes effect at the  | ``+test=apb`` (``ENABLE`` cleared  |
|      | engine. With the match queue full and a  |          | packet boundary. ``STATUS.BUSY`` is 1    | in a packet, accesses while        |
|      | byte frozen by a halt, clearing          |          | until every issued byte has passed its   | ``BUSY``), ``+test=halts``         |
|      | ``ENABLE`` and rewriting the class map   |          | accept snapshot, and configuration and   |                                    |
|      | races the halt's address replay, and a   |          | BIST are refused with ``apb_pslverr``    |                                    |
|      | stop in the middle of a packet leaves    |          | while it is 1. An open packet holds it   |                                    |
|      | old active bits.                         |          | too (row (g)).                           |                                    |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| (b)  | The repetition unit did not say which    | high     | A counting rule is defined (Snaefell-NFA | ``+test=directed`` (``x12y``,      |
|      | bytes it counts, so ``x[0-9]{2,3}y``     |          | Specification, section 2.3). ``count_u`` | ``x123y``, ``x1y``, ``x1234y``,    |
|      | could match ``xqqy`` or ``x1y``.         |          | + 1 is the length of the run of          | ``xqqy``)                          |
|      |                                          |          | consecutive bytes, ending at the         |                                    |
|      |                                          |          | previous byte, in which the source state |                                    |
|      |                                          |          | was active, and the bounds m and n apply |                                    |
|      |                                          |          | to it.                                   |                                    |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| (c)  | A class memory access while BIST drives  | medium   | Refused with ``apb_pslverr`` while BIST  | ``+test=bist +sram_fault=5``,      |
|      | the SRAM port collides with the BIST.    |          | runs, as is a second BIST start.         | ``+test=apb`` (refusals while BIST |
|      |                                          |          |                                          | runs)                              |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| (d)  | After a core reset in the middle of a    | medium   | The first beat accepted after a core     | ``+test=core_reset``,              |
|      | packet, the rest of the packet is        |          | reset begins a packet. The parser must   | ``+test=both_resets``              |
|      | scanned as a new packet, and anchored    |          | discard the rest of an interrupted       |                                    |
|      | rules fire on it.                        |          | packet, which is an integration rule.    |                                    |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| (e)  | At the first top placement the read data | high     | The tile read data is registered beside  | ``check-flat-timing``, timing of   |
|      | of the far tiles reaches the register    |          | each tile (256 flops), and the register  | the top at sign-off, ``+test=apb`` |
|      | block's read multiplexer at the corner   |          | block waits four ``clk`` cycles for a    | (tile words read back),            |
|      | 195 ps late.                             |          | class or tile read.                      | ``check-read-window`` (read data   |
|      |                                          |          |                                          | held two cycles before capture)    |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| (f)  | The scan chain cap of 2,200 flops set    | medium   | The cap is 2,300 flops (23 us of shift   | first-synthesis counts of 256 to   |
|      | the tile size instead of its cell count. |          | at 100 MHz), and ``STATES`` is the size  | 264 states, ``check-scan``,        |
|      | At 256 states a top chain of two tile    |          | whose first synthesis comes nearest      | ``+test=many_accepts`` (every      |
|      | chains holds 2,220 flops, so 252 states  |          | 26,000 logic cells: 262, with 25,985     | state accepting), ``ID`` checked   |
|      | were taken, 2.6% under the 26,000-cell   |          | cells and 4,530 flops. Top chains hold   | by the testbench, whole sign-off   |
|      | estimate.                                |          | 2,266 flops at most. ``ID`` reads        | of both levels                     |
|      |                                          |          | 0x4E467106. The outline was derived      |                                    |
|      |                                          |          | again at 52% and the RTL frozen again.   |                                    |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| (g)  | An open packet did not hold              | medium   | ``STATUS.BUSY`` also covers an open      | ``+test=apb``: class, tile,        |
|      | ``STATUS.BUSY``. With ``ENABLE``         |          | packet, so class and tile accesses and   | ``TILE_ALL``, ``CLASS_ALL`` and    |
|      | cleared, a class or tile write between   |          | BIST starts are refused until the        | BIST accesses in an open packet,   |
|      | two beats of the packet was served, and  |          | packet's last beat has passed its        | refused with no effect and         |
|      | the rest of the packet was scanned under |          | snapshot. The converter also issues no   | ``STATUS.BUSY`` set; the first     |
|      | the new words from the old active bits.  |          | byte during those accesses and BIST.     | access accepted after the last     |
|      |                                          |          |                                          | byte, against ``STATUS.BUSY``      |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| (h)  | The top was estimated at 14,000 cells    | low      | The planned size is corrected to the     | first synthesis of the top         |
|      | and synthesizes to about 8,300 logic     |          | measured count. Nothing was padded or    |                                    |
|      | cells with its function complete         |          | cut.                                     |                                    |
|      | (converter, class stages, event buffers, |          |                                          |                                    |
|      | merge, match queue, APB, BIST,           |          |                                          |                                    |
|      | synchronizers).                          |          |                                          |                                    |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+

--------------------------------------------
Spare cells and the first metal-only change
--------------------------------------------

The plan for release 1.2, which adds spare cells, and for release 1.3,
which adds ``STATUS.HALT_SEEN`` by a change in metal only, was reviewed
against the requirements and the released design by a reviewer who had no
part in it. The three findings are rows 15 to 17, numbered on from the
plan's earlier findings, of which 13 and 14 stand above as rows (f) and (h).
The plan was corrected for each. The layout runs in row 16 belong to the
release runs of 1.2 and 1.3.

+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| No.  | Failing case                             | Severity | Fix, or reason for none                  | Covered by                         |
+======+==========================================+==========+==========================================+====================================+
| 15   | With the change in ``rtl/`` and the base | high     | ``rtl/``, the model and the testbench    | Function sign-off of               |
|      | RTL kept only as a reversed patch, the   |          | stay at release 1.2. The change is       | ``nfa_engine`` on the unchanged    |
|      | base engine's check of the netlist       |          | ``eco/halt_seen.patch``, which make      | sources and of                     |
|      | against the RTL compares a netlist       |          | applies to a copy, and the copy has its  | ``nfa_engine-halt_seen`` on the    |
|      | without ``HALT_SEEN`` with RTL that has  |          | own sign-off configuration               | copy, ``make signoff`` from a      |
|      | it, and its gate simulation runs a       |          | ``nfa_engine-halt_seen`` with the same   | clean checkout                     |
|      | testbench that checks the flag. Neither  |          | locked limits.                           |                                    |
|      | can pass.                                |          |                                          |                                    |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| 16   | ``STATUS[5]`` returns through            | high     | An island of spare cells beside          | Timing of every ``response_rdata`` |
|      | ``response_rdata[5]``, whose input cone  |          | ``response_rdata``, at least 60 ps of    | endpoint in the release 1.2        |
|      | also carries the class read from tile 7, |          | setup slack at SS on every               | sign-off, ``check-read-window``    |
|      | the engine's worst setup path (+39.7 ps  |          | ``response_rdata`` endpoint in release   | (the two-cycle exception on the    |
|      | at SS in R5). An AO21 at RVT costs about |          | 1.2, and a trial of the change on the    | class and tile reads), the trial   |
|      | 29 to 39 ps at SS with the detour to an  |          | release 1.2 candidate before its base    | of the change, its own sign-off    |
|      | island, and a change in metal only       |          | layers are released.                     |                                    |
|      | allows no resizing or new buffers.       |          |                                          |                                    |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| 17   | Clearing the flag by a ``CTRL`` write    | medium   | ``HALT_SEEN`` is cleared by the ``clk``  | ``+test=halts`` on the copy: a     |
|      | loses halts. The driver reads 1, a halt  |          | cycle that serves a ``STATUS`` read, and | halt between two reads, a halt in  |
|      | starts about 30 ``clk`` cycles later,    |          | a halt in that cycle sets it again. No   | the clearing cycle, refused        |
|      | the clearing write is served after it    |          | write clears it. An APB reset during a   | accesses, an APB reset during a    |
|      | and erases it, and the next read returns |          | ``STATUS`` read may lose it, as the      | ``STATUS`` read and a core reset   |
|      | 0 though the stream stopped. The write   |          | Snaefell-NFA Interface states in section | in traffic, each followed by a     |
|      | also rewrites ``ENABLE``.                |          | 7.                                       | read. Every ``STATUS`` read of     |
|      |                                          |          |                                          | every run is judged against the    |
|      |                                          |          |                                          | model's flag where it is known.    |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+

-----------------------
Speed grade at 1.1 GHz
-----------------------

The plan of the 1.1 GHz grade was reviewed against the requirements and the
released design. Its four findings are rows 18 to 21, and the plan was
corrected for each. The runs named are those of the grade's records.

+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| No.  | Failing case                             | Severity | Fix, or reason for none                  | Covered by                         |
+======+==========================================+==========+==========================================+====================================+
| 18   | The settings shared by both engines      | high     | Every path to the tile's views, GDS and  | The grade engine's sign-off in the |
|      | named the 1.0 GHz tile's views, GDS and  |          | report is set in each engine             | release run R10: its levels check  |
|      | passing report. Included settings cannot |          | configuration, and the grade's names the | reads nfa_tile-1100's report, and  |
|      | override each other, so the grade's      |          | grade's tile. The settings shared by     | its GDS merge, power and timing    |
|      | engine would be timed, merged and        |          | both engines name no tile.               | read the grade tile's views.       |
|      | charged power with the 1.0 GHz tile, and |          |                                          |                                    |
|      | its levels check would read that tile's  |          |                                          |                                    |
|      | report.                                  |          |                                          |                                    |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| 19   | The design descriptions gave clk at 1.0  | medium   | Make writes the grade's design           | check-bench-clock on both levels'  |
|      | ns and no run set the testbench's clock, |          | descriptions with clk at 0.909 ns and    | sign-off, ci-function-grade, and   |
|      | and the power workload was fixed in the  |          | +period_ns=0.908 on every run, and the   | the grade's power and IR against   |
|      | configuration, so the grade's testbench, |          | power workload carries the same          | release 1.3 (release run R10).     |
|      | gate simulations and power ran at 1.0    |          | argument.                                |                                    |
|      | ns.                                      |          |                                          |                                    |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| 20   | At 909 ps the tile's own +18.0 ps        | medium   | The grade's tile is closed with margin   | check-flat-timing on the first     |
|      | becomes about -73 ps, and flat timing    |          | at its own level by SLVT on the paths    | placed grade (run G0) and on the   |
|      | reads the loop a further 7 to 15 ps      |          | that need it. The class vector's SRAM    | release run R10, whose grade tile  |
|      | worse. A tile closed to 0 ps at its own  |          | read nets get buffers at the SRAM pins.  | has +24.9 ps at its own level.     |
|      | level fails flat timing. The class       |          | Both paths stand in the specification's  |                                    |
|      | vector and tile 7's hold are the tight   |          | budget table.                            |                                    |
|      | boundary paths.                          |          |                                          |                                    |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| 21   | The testbench toggles its clock every    | low      | The grade's testbench runs at 908 ps,    | check-bench-clock, which fails on  |
|      | half period at 1 ps precision, so a 909  |          | slightly faster than the signed-off      | a run at 910 ps                    |
|      | ps clock runs at 910 ps.                 |          | clock, as the specification states.      | (tests/cases/bench_clock_910).     |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+

---------------
Covering checks
---------------

The checks named in the table other than testbench runs are listed below.
Each of the project's own checks also has a run on a deliberately broken
input, which must fail.

=====================================  ================================================================================
Check                                  What it holds
=====================================  ================================================================================
``check-scan``                         every chain of both levels shifts a pattern through, with its polarity
``check-flat-timing``                  setup, hold and skew of the engine with its eight tiles, both levels' parasitics
``check-targets``                      threshold voltages, utilization, channels, supply layers and skew
``check-ir-maps``                      drop per placement, and the power counted for each SRAM
``check-xcheck``                       control outputs known after reset, RTL and netlists
``check-read-window``                  class and tile read data held for two cycles before the register block takes it
``check-bench-clock``                  every testbench run of the grade's sign-off at the grade's bench clock
``check-grade-floorplan``              the grade's outlines, pins, supply wires, macro and tap places against the 1.0 GHz part
Floorplan check of the placed tile     utilization, keep-outs, pin sides, macro orientation, chains
Sign-off                               timing, routing and size of each level, and its planted faults
=====================================  ================================================================================
