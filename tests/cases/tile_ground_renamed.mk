# ---------------------------------------------------------------------------
# tile_ground_renamed.mk: tile settings whose ground net no cell pin names
# ---------------------------------------------------------------------------

export GROUND_NET := GND
