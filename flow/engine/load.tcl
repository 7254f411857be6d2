# ---------------------------------------------------------------------------
# load.tcl: engine technology, views and the previous stage
# ---------------------------------------------------------------------------

# A fixed thread count keeps placement and routing repeatable.
set_thread_count $::env(ENGINE_THREADS)

# ---------------------------------------------------------------------------
# Technology, cells and macros
# ---------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# Standard cells come first: their Liberty sets the time unit (ps). Stages
# from the clock tree on load the slow and the fast corner together, each
# with its own views of the cells, the tile and the SRAM.
if {[info exists ::env(CORNERS)]} {
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        foreach liberty $::env(LIB_FILES_$corner) {
            read_liberty -corner $corner $liberty
        }
    }
} else {
    foreach liberty [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
        read_liberty $liberty
    }
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
if {[info exists ::env(STAGE_IN)]} {
    read_db $::env(STAGE_IN)
} else {
    read_verilog $::env(NETLIST)
    link_design nfa_engine
}

read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Layer RC of the estimates, fitted to the sign-off's extraction
source [file join [file dirname [info script]] .. rc.tcl]

set_dont_use $::env(DONT_USE_CELLS)

# Options of every setup repair. A speed grade keeps the port buffers, which
# the repair takes out on its tightest paths at 909 ps.
set setup_repair_options [expr {[info exists ::env(ENGINE_SETUP_REPAIR_OPTIONS)] ? $::env(ENGINE_SETUP_REPAIR_OPTIONS) : ""}]

# A speed grade keeps its spare flops at their size and voltage through
# every repair: they are marked dont_touch for the repair alone, since the
# tree builder and the clock balance connect their clock pins later.
proc keep_spare_flops {body} {
    if {![info exists ::env(ENGINE_KEEP_SPARE_FLOPS)]} {
        uplevel 1 $body
        return
    }
    set flops [get_cells spare_*_flop*]
    set_dont_touch $flops
    uplevel 1 $body
    unset_dont_touch $flops
}

source [file join [file dirname [info script]] notch.tcl]
