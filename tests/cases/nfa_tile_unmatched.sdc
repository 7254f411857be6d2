# ---------------------------------------------------------------------------
# nfa_tile_unmatched.sdc: tile constraints naming a port that does not exist
# ---------------------------------------------------------------------------

source constraints/nfa_tile.sdc

# Misspelt event_ready
set_input_delay {*}$outside -max 250 [get_ports event_rdy]
