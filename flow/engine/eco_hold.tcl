# ---------------------------------------------------------------------------
# eco_hold.tcl: engine hold ECO on the routed layout
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] figures.tcl]

set out $::env(STAGE_OUT)

set_routing_layers \
    -signal $::env(ENGINE_MIN_ROUTING_LAYER)-$::env(ENGINE_MAX_ROUTING_LAYER) \
    -clock  $::env(ENGINE_MIN_CLOCK_LAYER)-$::env(ENGINE_MAX_ROUTING_LAYER)

# ---------------------------------------------------------------------------
# Extracted timing
# ---------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out.before.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $out.before.spef
}
timing_figures routed

# ---------------------------------------------------------------------------
# Slew and hold repair
# ---------------------------------------------------------------------------
# The sign-off's extraction reads some hold paths up to 10 ps shorter than
# this one, so every end under the ECO margin gets its delay cells here, on
# the routed wires, with scan_en free for the shift hops. The scan_en tree,
# repaired on global routes, left one net at 350 ps of slew against 320 ps
# in the sign-off's extraction, so slew is repaired here first, on the
# extracted wires and with the same margin.
set scan_enable [get_ports scan_en]
global_route -start_incremental

unset_case_analysis $scan_enable
keep_spare_flops {
    repair_design -slew_margin $::env(ENGINE_SLEW_MARGIN) -cap_margin $::env(ENGINE_CAP_MARGIN)
}
if {[worst_slack -min] < $::env(ENGINE_ECO_HOLD_MARGIN)} {
    unset_dont_use $::env(ENGINE_HOLD_CELLS)
    keep_spare_flops { repair_timing -hold -hold_margin $::env(ENGINE_ECO_HOLD_MARGIN) -hold_missed_only }
    set_dont_use $::env(ENGINE_HOLD_CELLS)
}
set_case_analysis 0 $scan_enable

# ---------------------------------------------------------------------------
# Threshold voltages of the setup misses
# ---------------------------------------------------------------------------
# A speed grade then sets the RVT and LVT cells of every path under the
# margin (ps) to SLVT, the registers at both ends with them, after the hold
# cells are in, up to five paths an end and in rounds until none is left.
# The twins share footprint and pins. Hold cells keep their voltage, since
# they are there for their delay.
if {[info exists ::env(ENGINE_VT_ECO_MARGIN)]} {
    source [file join [file dirname [info script]] .. slvt_twin.tcl]
    set before  [worst_slack -max]
    set changed {}
    set ends    {}
    for {set round 0} {$round < 4} {incr round} {
        set count [llength $changed]
        set found [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1000 \
                       -endpoint_path_count 5 -slack_max $::env(ENGINE_VT_ECO_MARGIN)]
        lappend ends {*}$found
        foreach end $found {
            foreach point [get_property $end points] {
                set inst [get_cells -quiet -of_objects [get_property $point pin]]
                if {$inst eq ""} continue
                set master [get_property $inst ref_name]
                set name   [get_full_name $inst]
                if {[string match HB* $master] || $name in $changed} continue
                set twin [slvt_twin $master]
                if {$twin eq ""} continue
                replace_cell $name $twin
                lappend changed $name
            }
        }
        if {[llength $changed] == $count} break
    }
    puts [format "routed: %d cells on %d paths under %s ps set to SLVT, worst slack %.1f to %.1f ps" \
              [llength $changed] [llength $ends] $::env(ENGINE_VT_ECO_MARGIN) $before [worst_slack -max]]

    # Hold cells on those paths then take their SLVT or else LVT twin where
    # the hold slack through them, shift paths included, stays at the twin
    # margin (the ECO's hold margin unless set); any other keeps its voltage.
    set twin_margin [expr {[info exists ::env(ENGINE_ECO_HOLD_TWIN_MARGIN)] ?
                           $::env(ENGINE_ECO_HOLD_TWIN_MARGIN) : $::env(ENGINE_ECO_HOLD_MARGIN)}]
    set hold_cells {}
    foreach end $ends {
        foreach point [get_property $end points] {
            set inst [get_cells -quiet -of_objects [get_property $point pin]]
            if {$inst ne "" && [string match HB*_ASAP7_75t_R [get_property $inst ref_name]]} {
                lappend hold_cells [get_full_name $inst]
            }
        }
    }
    set before [worst_slack -max]
    set faster 0
    unset_case_analysis $scan_enable
    foreach name [lsort -unique $hold_cells] {
        set master [get_property [get_cells $name] ref_name]
        set kept   $master
        foreach twin [list [slvt_twin $master] [regsub {_R$} $master _L]] {
            replace_cell $name $twin
            if {[get_property [get_pins $name/Y] slack_min] >= $twin_margin} {
                set kept $twin
                break
            }
        }
        if {$kept eq $master} {
            replace_cell $name $master
        } else {
            incr faster
        }
    }
    set_case_analysis 0 $scan_enable
    puts [format "routed: %d of %d hold cells on those paths set faster, worst slack %.1f to %.1f ps, hold %.1f ps" \
              $faster [llength [lsort -unique $hold_cells]] $before [worst_slack -max] [worst_slack -min]]
}

detailed_placement
check_placement
global_route -end_incremental
global_connect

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
puts "routed: $markers violations left by the router after the ECO"

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
write_db  $out.odb
write_def $out.def

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $out.spef
}
timing_figures routed
clock_figures routed
