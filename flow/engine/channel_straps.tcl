# ---------------------------------------------------------------------------
# channel_straps.tcl: M5 straps over the SRAM channels
# ---------------------------------------------------------------------------

# The rows of the west spine and of the corner block stand in channels
# beside the SRAMs, where a clock buffer could lie 4 um of M1 and M2 rail
# from the next M5 strap, which gave up to 3 mV of its drop. A second set
# of M5 pairs halves the pitch west of the inside corner. It is laid after
# the clock tree: straps before placement moved the placement and the tree
# and cost flat setup and skew, while here only routing sees them. A pair
# whose via pads at the south edge would touch a port is left out.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]

set corner_x [lindex [inside_corner $block] 0]

set port_x {}
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        set box [$pin getBBox]
        if {[$box yMin] == [$die yMin]} {
            lappend port_x [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
        }
    }
}

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name channels -voltage_domains CORE -starts_with POWER

set strap_pitch $::env(ENGINE_M5_STRAP_PITCH)
lassign $::env(ENGINE_M5_STRAP_KEEP_OUT) keep_before keep_after
set run_length  0
for {set x [expr {$::env(ENGINE_M5_STRAP_OFFSET) + $strap_pitch / 2}]} {$x < $corner_x + $strap_pitch} {set x [expr {$x + $strap_pitch}]} {
    set clear [expr {$x < $corner_x}]
    foreach {low high} $port_x {
        if {$high > $x - $keep_before && $low < $x + $keep_after} { set clear 0 }
    }
    if {$clear} {
        if {$run_length == 0} { set run_start $x }
        incr run_length
    } elseif {$run_length > 0} {
        add_pdn_stripe -grid channels -layer M5 -width $::env(ENGINE_M5_STRAP_WIDTH) -spacing $::env(ENGINE_M5_STRAP_SPACING) \
                       -pitch $strap_pitch -offset $run_start -number_of_straps $run_length
        set run_length 0
    }
}

add_pdn_connect -grid channels -layers {M2 M5}
add_pdn_connect -grid channels -layers {M5 M6}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS
