# ---------------------------------------------------------------------------
# ir.tcl: power and static IR drop of the tile
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl

set out $::env(REPORT_DIR)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -global_routing

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------
# The power virus toggles every active bit and its update logic on every
# byte, so data nets are given a high activity. Clock gates pass the clock
# by their enables, which carry the same activity.
set_power_activity -global -activity $::env(POWER_ACTIVITY)
set_power_activity -input  -activity $::env(POWER_ACTIVITY)

report_power > $out/power.rpt

# ---------------------------------------------------------------------------
# IR drop
# ---------------------------------------------------------------------------
# The top feeds the tile through its M7 straps, which are the supply pins,
# so the sources lie along those straps.
foreach net [list $::env(POWER_NET) $::env(GROUND_NET)] {
    set messages [logged analyze_power_grid -net $net -source_type STRAPS \
                      -voltage_file $out/ir_$net.csv]
    set file [open $out/ir_$net.rpt w]
    puts $file [join $messages \n]
    close $file

    regexp {Total power *: *(\S+)}       [join $messages \n] -> power
    regexp {Worstcase IR drop *: *(\S+)} [join $messages \n] -> drop
    regexp {Percentage drop *: *(\S+)}   [join $messages \n] -> share
    puts [format "ir: %s worst drop %.2f mV, %.2f %%, at %.1f mW" $net [expr {$drop * 1e3}] $share [expr {$power * 1e3}]]
}
