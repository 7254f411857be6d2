# ---------------------------------------------------------------------------
# tile_signal_on_m7.mk: tile settings with signals on the supply layer
# ---------------------------------------------------------------------------

export MAX_ROUTING_LAYER := M7
