# ---------------------------------------------------------------------------
# global_place.tcl: engine global placement
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

# Top signals stay on M2 to M7; M8 and M9 carry only the bump mesh.
set_routing_layers -signal $::env(ENGINE_MIN_ROUTING_LAYER)-$::env(ENGINE_MAX_ROUTING_LAYER)

global_placement -timing_driven -routability_driven -density $::env(ENGINE_PLACE_DENSITY) \
                 -random_seed $::env(ENGINE_PLACE_SEED)

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
write_db  $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
