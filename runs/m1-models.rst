..
   ---------------------------------------------------------------------------
   m1-models.rst: tile timing models against flat timing
   ---------------------------------------------------------------------------

==============================================
M1: Tile timing models against flat timing
==============================================

``make handoff`` times the engine twice in each mode at SS and FF: once
with the tile's Liberty model of that corner in place of its eight
netlists, and once flat, with the netlists and parasitics of both levels
read together (``scripts/model_timing.tcl``). Both read the final stage's
extraction of each level, and the hand-off constraints. The worst slack of
each group of paths is compared (``scripts/compare_models.py``): paths
into the tiles, out of the tiles, the chain hops between tiles, and all
paths. A path across a tile's boundary must agree within 10 ps, which
stays below the 15 ps of hold margin that the engine's repair keeps.
Paths inside a tile are hidden by the model, so the group of all paths is
listed and not held to the margin.

Each view was written in a session of its own with one corner loaded, from
constraints without a driving cell on the clock port, since with several
corners loaded the fast view takes the slow corner's clock-to-output delays,
and a driving cell on the clock is counted into every arc.

The functional mode of the release run R4 gives the figures below. The
shift mode gives the same hold figures, and setup figures of its 10 ns
clock, which agree as closely.

======  =====  ================  ==========  =========  ===============
Corner  Check  Paths             Model (ps)  Flat (ps)  Difference (ps)
======  =====  ================  ==========  =========  ===============
SS      setup  chain hops        +297.9      +300.5     -2.6
SS      setup  into the tiles    +85.8       +85.2      +0.6
SS      setup  out of the tiles  +82.9       +84.0      -1.1
SS      hold   chain hops        +307.7      +308.1     -0.4
SS      hold   into the tiles    +128.8      +129.7     -0.9
SS      hold   out of the tiles  +75.7       +75.2      +0.5
FF      setup  chain hops        +625.0      +625.7     -0.7
FF      setup  into the tiles    +431.5      +431.2     +0.3
FF      setup  out of the tiles  +369.7      +370.0     -0.3
FF      hold   chain hops        +134.0      +134.7     -0.7
FF      hold   into the tiles    +43.2       +43.5      -0.3
FF      hold   out of the tiles  +21.9       +21.9      0.0
======  =====  ================  ==========  =========  ===============

The largest difference on a boundary path is 2.6 ps, on the chain hops at SS setup. In the
group of all paths at SS setup the flat worst lies inside tile 3, on a
follow-link path to ``active[0]``, which the model does not see; the model's
worst there is the path into an SRAM's address pin, which rests on the
SRAM's typical-only view and is an estimate. The whole report is
``build/handoff/model_timing.rpt``, and its summary is in
``runs/excerpts/model-timing.txt``, which now holds the release run R5. In
R5 the largest difference on a boundary path is 2.2 ps, again on the chain
hops at SS setup.
