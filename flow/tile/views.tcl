# ---------------------------------------------------------------------------
# views.tcl: abstract and timing model of the routed tile
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl

read_spef $::env(SPEF)

# One corner is loaded: with several, the fast model takes the slow corner's
# clock-to-output delays and hides hold misses at the top.
write_timing_model -library_name $::env(TOP)_$::env(CORNER) -cell_name $::env(TOP) \
    $::env(VIEW_DIR)/$::env(TOP)_$::env(CORNER).lib

if {[info exists ::env(ABSTRACT)]} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
}
