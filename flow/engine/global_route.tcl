# ---------------------------------------------------------------------------
# global_route.tcl: engine global routes and repair on them
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] figures.tcl]

set out $::env(STAGE_OUT)

set_routing_layers \
    -signal $::env(ENGINE_MIN_ROUTING_LAYER)-$::env(ENGINE_MAX_ROUTING_LAYER) \
    -clock  $::env(ENGINE_MIN_CLOCK_LAYER)-$::env(ENGINE_MAX_ROUTING_LAYER)

# ---------------------------------------------------------------------------
# Channel straps
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] channel_straps.tcl]

# ---------------------------------------------------------------------------
# Global routes
# ---------------------------------------------------------------------------
set_global_routing_layer_adjustment \
    $::env(ENGINE_MIN_ROUTING_LAYER)-$::env(ENGINE_MAX_ROUTING_LAYER) $::env(ENGINE_ROUTING_ADJUSTMENT)

global_route -congestion_report_file ${out}_congestion.rpt

estimate_wires global_routing
timing_figures routed

# ---------------------------------------------------------------------------
# Tile clocks
# ---------------------------------------------------------------------------
# The routes slow the register tree more than the few trunk levels to the
# tiles, so the tiles' clock pins come out ahead by more than the tiles' own
# insertion delay. Each such pin gets buffers in front, below the branch
# point that tiles 3 and 4 share, until it lies within the tolerance.
lassign [tile_insertion $::env(TILE_LIB_SS)] inside_early inside_late
set target [expr {($inside_early + $inside_late) / 2}]
set slow_corner [lindex $::env(CORNERS) 0]

# A planned trunk is balanced again on the routes, its regions and SRAMs
# as well as its tile pins.
if {[info exists ::env(ENGINE_CLOCK_PLAN)] && $::env(ENGINE_CLOCK_PLAN) eq "trunk"} {
    source [file join [file dirname [info script]] clock_balance.tcl]
    global_route -start_incremental
    balance_trunk {
        detailed_placement
        global_route -end_incremental
        estimate_wires global_routing
        global_route -start_incremental
    }
    detailed_placement
    global_route -end_incremental
    estimate_wires global_routing
}

for {set round 0} {$round < $::env(ENGINE_TILE_CLOCK_ROUNDS)} {incr round} {
    set mean [mean_clock_arrival clk $slow_corner]
    set padded {}
    global_route -start_incremental
    foreach pin [get_pins g_tile*/clk] {
        if {![string match *u_tile/clk [get_full_name $pin]]} continue
        set excess [expr {$mean - [arrival_at $pin $slow_corner] - $target}]
        if {$excess <= $::env(ENGINE_TILE_CLOCK_TOLERANCE)} continue
        insert_buffer -buffer_cell $::env(ENGINE_TILE_CLOCK_PAD) -load_pins $pin \
            -buffer_name tile_clock_pad -net_name tile_clock_pad
        lappend padded [format "%s %.1f ps early" [get_full_name $pin] $excess]
    }
    detailed_placement
    global_route -end_incremental
    if {![llength $padded]} break

    estimate_wires global_routing
    puts "clock: round [expr {$round + 1}], padded [join $padded {, }]"
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Only what the global routes break is repaired, and the nets that the
# repair touches are routed again. The scan_en tree built at placement
# comes out too weak on routed wires, so slew is repaired with scan_en free
# and a margin for extraction. Hold is judged with scan_en free as well.
global_route -start_incremental

set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
keep_spare_flops {
    repair_design -slew_margin $::env(ENGINE_SLEW_MARGIN) -cap_margin $::env(ENGINE_CAP_MARGIN)
}
set_case_analysis 0 $scan_enable

if {[worst_slack -max] < $::env(ENGINE_SETUP_MARGIN)} {
    keep_spare_flops {
        repair_timing -setup -setup_margin $::env(ENGINE_SETUP_MARGIN) {*}$::setup_repair_options
    }
}

# Hold is mended only at ends that miss the margin. Without
# -hold_missed_only the repair also pads ends that already meet it, which
# took 2,212 cells in one run where 163 mended the ends that missed.
unset_case_analysis $scan_enable
if {[worst_slack -min] < $::env(ENGINE_HOLD_MARGIN)} {
    unset_dont_use $::env(ENGINE_HOLD_CELLS)
    keep_spare_flops { repair_timing -hold -hold_margin $::env(ENGINE_HOLD_MARGIN) -hold_missed_only }
    set_dont_use $::env(ENGINE_HOLD_CELLS)
}
set_case_analysis 0 $scan_enable

detailed_placement
check_placement
global_route -end_incremental -congestion_report_file ${out}_congestion.rpt

global_connect

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------
estimate_wires global_routing
timing_figures routed
clock_figures routed

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out.timing.rpt
report_checks -path_delay min -group_path_count 10 -digits 1                         >> $out.timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators                  > $out.electrical.rpt
report_design_area

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
write_db  $out.odb
write_def $out.def
