# ---------------------------------------------------------------------------
# global_place.tcl: timing- and routability-driven global placement
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
global_placement \
    -timing_driven \
    -routability_driven \
    -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
puts "placed: global, worst slack [format %.1f [worst_slack -max]] ps"

# ---------------------------------------------------------------------------
# Save
# ---------------------------------------------------------------------------
write_db  $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
