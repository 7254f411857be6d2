# ---------------------------------------------------------------------------
# views.tcl: abstract and timing model of the routed engine
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

read_spef $::env(SPEF)

# One corner is loaded: with several, the fast model takes the slow corner's
# clock-to-output delays and hides hold misses above the engine.
write_timing_model -library_name nfa_engine_$::env(CORNER) -cell_name nfa_engine \
    $::env(VIEW_DIR)/nfa_engine_$::env(CORNER).lib

if {[info exists ::env(ABSTRACT)]} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
}
