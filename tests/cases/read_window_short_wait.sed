# ---------------------------------------------------------------------------
# read_window_short_wait.sed: class and tile reads captured a cycle early
# ---------------------------------------------------------------------------
s/wait_count <= 2'd3;/wait_count <= 2'd2;/
