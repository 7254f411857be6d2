# ---------------------------------------------------------------------------
# detail_route.tcl: engine detailed routing of the signal nets
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] figures.tcl]

set out $::env(STAGE_OUT)

set_routing_layers \
    -signal $::env(ENGINE_MIN_ROUTING_LAYER)-$::env(ENGINE_MAX_ROUTING_LAYER) \
    -clock  $::env(ENGINE_MIN_CLOCK_LAYER)-$::env(ENGINE_MAX_ROUTING_LAYER)

# ---------------------------------------------------------------------------
# Detailed routes
# ---------------------------------------------------------------------------
# M8 and M9 carry the bump mesh alone, so signals and clocks stop at M7.
# Pins on M1 are reached from M2 by the router's own access vias.
detailed_route \
    -output_drc           ${out}_drc.rpt \
    -bottom_routing_layer $::env(ENGINE_MIN_ROUTING_LAYER) \
    -top_routing_layer    $::env(ENGINE_MAX_ROUTING_LAYER) \
    -verbose 1

set markers 0
if {[file exists ${out}_drc.rpt]} {
    set channel [open ${out}_drc.rpt]
    set markers [llength [lsearch -all [split [read $channel] \n] {*violation type*}]]
    close $channel
}
puts "routed: $markers violations left by the router"

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
# Both are written ahead of extraction, which drops the router's patches.
write_db  $out.odb
write_def $out.def

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------
# The timer sees the extracted wires only once they are read back, at each
# corner.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $out.spef
}
timing_figures routed
clock_figures routed
