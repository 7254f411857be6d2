..
   ---------------------------------------------------------------------------
   e2-first-signoff.rst: first sign-off of the routed engine
   ---------------------------------------------------------------------------

================================
E2: First sign-off of the engine
================================

The engine was rebuilt on the routed tile's views: an L of 700.7 x 377.2 um
(264,299 um2), 15,795 placed cells of its own and 8,298 logic cells at
synthesis. The clock tree reaches the tiles' clock pins 150 to 180 ps ahead
of the top's registers at SS, which is the tile's own insertion delay, so
the registers of both levels lie within 87 ps of each other midway between
early and late. Global routing left ten gcell edges above the adjusted
capacity, all with free tracks, and the detailed router left no
violation. Setup was +39.9 ps at SS and hold +10.6 ps at FF after detailed
routing.

The whole sign-off passed timing, electrical rules, DRC, LVS, routing,
power, crossings, equivalence and the function checks. Three checks failed.

.. code-block:: text

   FAIL  ir           drop/VSS: 1.9216 % (at most 1.6), 13.5 mV at
                      clkbuf_0_sram_clock7784 (12.798, 278.1)
   FAIL  levels       nfa_tile: build/signoff/nfa_tile/report.json says FAIL
   ERROR record       runs/signoff.csv has no row for nfa_engine

The worst VSS point is the root buffer of the SRAM clock tree in the west
spine beside SRAM 1, where the bumps of the grid reach the spine only
through the M8 and M9 mesh. The engine's share of the drop is 1.6%, so the
spine's grid needs more straps or the buffer another place; the sum of both
levels at each tile placement is 1.29% at worst against 2.4%.

==========================  ==========
Figure                      E2
==========================  ==========
Setup slack SS              +67.3 ps
Hold slack FF               +11.4 ps
Clock skew (top registers)  81.6 ps
Port skew                   17.9 ps
Power (virus, TT)           89.4 mW
Of which SRAMs and tiles    84.0 mW
IR drop VSS                 1.92%
Mutants caught (all)        26 of 30
Coverage lines / branches   98.0% / 98.7%
==========================  ==========

The DRC deck ran on a sample of windows, and 256,198 markers in rules that
stock blocks also break were not judged.

The grid was then thickened: a second set of M8 pairs 12 um after the
first over the whole L, and one more M9 pair over the west spine's SRAMs.
The engine was rebuilt on the RTL of the RTL freeze (E3). Its setup slack
at sign-off's extraction was +58.3 ps at SS and its hold +12.8 ps at FF, and
a partial sign-off of power, IR and DRC passed.

==========================  ==========  ==========
Figure                      E2          E3
==========================  ==========  ==========
IR drop VSS                 1.92%       1.38%
IR drop VDD                 1.54%       0.96%
Power (virus, TT)           89.4 mW     89.5 mW
DRC violations              0           0
==========================  ==========  ==========

E3 has not had a whole sign-off run, so its bench, gate simulation and
levels checks were not run on it.
