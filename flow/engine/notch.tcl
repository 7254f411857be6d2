# ---------------------------------------------------------------------------
# notch.tcl: the L's notch and inside corner by query
# ---------------------------------------------------------------------------

# The notch is the obstruction that reaches the die's upper-right corner.
# Its lower-left corner is the inside corner of the L. Both procedures give
# microns.
proc notch_box {block} {
    set dbu [$block getDefUnits]
    set die [$block getDieArea]
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
            return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                         [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
    error "notch: no obstruction reaches the die's upper-right corner"
}

proc inside_corner {block} {
    lrange [notch_box $block] 0 1
}
