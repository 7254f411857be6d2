# ---------------------------------------------------------------------------
# nfa_engine_tile_clock_late.sdc: functional constraints, tile 7 clocked late
# ---------------------------------------------------------------------------
source constraints/nfa_engine.sdc

# The root buffer of tile 7's clock tree is given 400 ps, which puts its
# registers far beyond the skew target of the hierarchy.
set_assigned_delay -cell -from [get_pins {g_tile[7].u_tile/clkbuf_0_clk/A}] \
    -to [get_pins {g_tile[7].u_tile/clkbuf_0_clk/Y}] 400
