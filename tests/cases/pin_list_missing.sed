# Drops s_axis_tvalid from the engine pin list
/^s_axis_tvalid /d
