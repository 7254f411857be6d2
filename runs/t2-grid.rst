..
   ---------------------------------------------------------------------------
   t2-grid.rst: tile power grid before routing
   ---------------------------------------------------------------------------

================================
T2: Tile power grid and routing
================================

The tile's drop was estimated at global route with a switching activity of
0.3 and every clock gate taken as open. With M5 straps 5.4 um apart the
drop was 0.85% on VDD and 0.87% on VSS, above the tile's share of 0.8%.
The worst points were clustered clock buffers, and the drop lay in the M1
and M2 rails between straps.

The M5 pitch was halved to 2.7 um. The estimate fell to 0.46% on VDD and
0.47% on VSS, and routing stayed clean.

=================  ========  ========
M5 strap pitch     VDD       VSS
=================  ========  ========
5.4 um             0.85%     0.87%
2.7 um             0.46%     0.47%
=================  ========  ========

At global route, a layer adjustment of 0.15 left no overflow and seven
gcell edges one track above the reserve. An adjustment of 0.25 left 19
edges above the reserve, and 0.20 left three and missed setup by 1.9 ps,
so 0.15 was kept. Setup was +3.2 ps at global route and +15.2 ps after
detailed routing and extraction, with no router violation.

The estimate rests on an assumed activity that turned out about three
times the virus power, so the finer pitch may not be needed; the coarser
grid was not measured at sign-off.
