..
   ---------------------------------------------------------------------------
   t1-states.rst: first tile synthesis and the choice of STATES
   ---------------------------------------------------------------------------

=====================================
T1: First tile synthesis and STATES
=====================================

The first synthesis of the tile at 256 states gave 25,652 logic cells
(25,657 with buffers and ties) and 4,440 registers, and the placed tile
met timing at SS with ideal clocks (WNS +58.0 ps, TNS 0). The worst path
ran from ``class_vec[12]`` through the class-vector buffer tree and the
class select of state 192 into ``u_update.active[192]``.

The register count breaks the scan plan. The top joins two tile chains
into one top chain, so four tile chains of 1,110 flops give top chains of
2,220 flops, above the limit of 2,200. Nothing in the tile can be cut
without losing function, so the state count was lowered. Each state costs
15 flops (nine configuration bits, the active bit, four snapshot queue bits
and one bit of the working register).

The counts at three sizes were taken with the project's synthesis script.

======  ===========  =========  ====================
STATES  Logic cells  Registers  Top chain (2 tiles)
======  ===========  =========  ====================
248     24,888       4,320      2,160
252     25,316       4,380      2,190
256     25,652       4,440      2,220
======  ===========  =========  ====================

252 states is the size nearest the 26,000-cell estimate that keeps every
chain within 2,200 flops, and it was chosen. The same flow at 252 states
placed with WNS +55.7 ps.
