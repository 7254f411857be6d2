# ---------------------------------------------------------------------------
# pin_list.tcl: pin shapes of the engine's floorplan as a list
# ---------------------------------------------------------------------------
# Writes every signal pin's layer and rectangle (database units) in the
# order of the block's terminals. The 1.1 GHz grade places its pins from
# this list, so that both parts have the same pin places and order.

read_db $::env(STAGE_IN)

set block [ord::get_db_block]

set out [open $::env(PINS_OUT) w]
puts $out "# ---------------------------------------------------------------------------"
puts $out "# pins.txt: engine pin shapes, written by pin_list.tcl from the 1.0 GHz floorplan"
puts $out "# ---------------------------------------------------------------------------"
puts $out "# units [$block getDefUnits]"
puts $out "# pin layer x_min y_min x_max y_max"
set count 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $out [format "%s %s %d %d %d %d" [$bterm getName] [[$box getTechLayer] getName] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            incr count
        }
    }
}
close $out
puts "floorplan: $count pin shapes listed"
