# ---------------------------------------------------------------------------
# detail_route.tcl: detailed routing of the signal nets
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl

set_thread_count 8

set_routing_layers \
    -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# ---------------------------------------------------------------------------
# Detailed routes
# ---------------------------------------------------------------------------
# M7 carries the supply alone, so signals and clocks stop at M6. Pins on
# M1 are reached from M2 by the router's own access vias.
detailed_route \
    -output_drc           $::env(STAGE_OUT)_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
    -verbose 1

set markers 0
if {[file exists $::env(STAGE_OUT)_drc.rpt]} {
    set channel [open $::env(STAGE_OUT)_drc.rpt]
    set markers [llength [lsearch -all [split [read $channel] \n] {*violation type*}]]
    close $channel
}
puts "routed: $markers violations left by the router"

# ---------------------------------------------------------------------------
# Save
# ---------------------------------------------------------------------------
# Both are written ahead of extraction, which drops the router's patches.
write_db  $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------
# The timer sees the extracted wires only once they are read back.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_OUT).spef
read_spef  $::env(STAGE_OUT).spef
timing_figures routed
