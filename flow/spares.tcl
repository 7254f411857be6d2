# ---------------------------------------------------------------------------
# spares.tcl: islands of spare cells beside the logic
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Island content
# ---------------------------------------------------------------------------
set spare_flop   SDFHx1_ASAP7_75t_R
set spare_flops  2
set spare_tie    TIELOx1_ASAP7_75t_R
set spare_ties   2
set spare_gates {
    NAND2x1_ASAP7_75t_R 2
    NOR2x1_ASAP7_75t_R  2
    INVx1_ASAP7_75t_R   2
    AOI21x1_ASAP7_75t_R 1
    OAI21x1_ASAP7_75t_R 1
    AOI22x1_ASAP7_75t_R 1
    AO21x1_ASAP7_75t_R  1
    BUFx2_ASAP7_75t_R   1
}

# ---------------------------------------------------------------------------
# Anchors
# ---------------------------------------------------------------------------
# Cells that an island stands beside: "cells PATTERN..." matches instance
# names, "group NAME" takes the members of a placement group.
proc spare_anchors {block anchors} {
    set found {}
    foreach {kind patterns} $anchors {
        switch $kind {
            cells {
                foreach inst [$block getInsts] {
                    foreach pattern $patterns {
                        if {[string match $pattern [$inst getName]]} {
                            lappend found $inst
                            break
                        }
                    }
                }
            }
            group {
                foreach name $patterns {
                    set group [$block findGroup $name]
                    if {$group eq "NULL"} { error "spares: no group $name" }
                    lappend found {*}[$group getInsts]
                }
            }
            default {
                error "spares: unknown anchor kind $kind"
            }
        }
    }
    if {![llength $found]} { error "spares: no cell matches $anchors" }
    return $found
}

# Sites for COUNT islands among the anchors' places: the set is cut across
# its longer side, in the ratio of the islands on either side, until each
# part holds one island, which goes to the part's centroid.
proc spare_sites {points count} {
    if {$count <= 1} {
        set x 0.0
        set y 0.0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        return [list [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]]
    }
    set xs {}
    set ys {}
    foreach point $points {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
    set first  [expr {$count / 2}]
    set cut    [expr {max(1, round([llength $points] * $first / double($count)))}]
    concat [spare_sites [lrange $sorted 0 [expr {$cut - 1}]] $first] \
           [spare_sites [lrange $sorted $cut end] [expr {$count - $first}]]
}

# ---------------------------------------------------------------------------
# Island
# ---------------------------------------------------------------------------
# One island in a row at (x, y), in database units. Gate inputs and flop D
# pins are tied low, alternately to the island's tie cells. Gates and ties
# are dont_touch, so no repair removes or resizes them. The flops are left
# free, clocked from the clock port and driven by the scan enable, so the
# tree builder clocks them and the chains take them. Detailed placement
# legalizes the row later.
proc spare_island {block name x y clock scan_enable} {
    global spare_flop spare_flops spare_tie spare_ties spare_gates
    set db [ord::get_db]

    set masters {}
    for {set index 0} {$index < $spare_ties} {incr index} {
        lappend masters $spare_tie tie$index
    }
    for {set index 0} {$index < $spare_flops} {incr index} {
        lappend masters $spare_flop flop$index
    }
    foreach {master_name count} $spare_gates {
        regexp {^([A-Z]+[0-9]*)} $master_name -> kind
        for {set index 0} {$index < $count} {incr index} {
            lappend masters $master_name [string tolower $kind]_$index
        }
    }

    set width 0
    foreach {master_name suffix} $masters {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "spares: no cell $master_name" }
        incr width [$master getWidth]
    }

    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set place_x [expr {($x - $width / 2) / $site_width * $site_width}]
    set place_y [expr {$y / $row_height * $row_height}]

    set ties  {}
    set tied  0
    set cells {}
    set area  0
    foreach {master_name suffix} $masters {
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master spare_${name}_$suffix]
        $inst setLocation $place_x $place_y
        $inst setPlacementStatus PLACED
        set place_x [expr {$place_x + [$master getWidth]}]
        incr area [expr {[$master getWidth] * [$master getHeight]}]
        lappend cells $inst

        if {[string match tie* $suffix]} {
            set net [odb::dbNet_create $block spare_${name}_${suffix}_low]
            [$inst findITerm L] connect $net
            $inst setDoNotTouch 1
            lappend ties $net
            continue
        }

        set inputs {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            switch [[$iterm getMTerm] getName] {
                CLK     { $iterm connect $clock }
                SE      { $iterm connect $scan_enable }
                SI      {}
                default { lappend inputs $iterm }
            }
        }
        foreach iterm $inputs {
            $iterm connect [lindex $ties [expr {$tied % [llength $ties]}]]
            incr tied
        }
        if {[string match flop* $suffix]} {
            [$inst findITerm QN] connect [odb::dbNet_create $block spare_${name}_${suffix}_qn]
        } else {
            $inst setDoNotTouch 1
        }
    }
    foreach net $ties {
        $net setDoNotTouch 1
    }
    return [list [llength $cells] $area]
}

# ---------------------------------------------------------------------------
# Islands of a level
# ---------------------------------------------------------------------------
# ISLANDS holds NAME ANCHORS COUNT CLOCK for each set of islands; each island
# is named NAME_INDEX.
proc place_spare_islands {block islands scan_enable_name} {
    set dbu         [$block getDefUnits]
    set scan_enable [$block findNet $scan_enable_name]
    set total_cells 0
    set total_area  0
    set total_islands 0
    foreach {name anchors count clock_name} $islands {
        set clock [$block findNet $clock_name]
        if {$clock eq "NULL"} { error "spares: no clock net $clock_name" }
        set points {}
        foreach inst [spare_anchors $block $anchors] {
            lassign [$inst getLocation] x y
            set master [$inst getMaster]
            lappend points [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
        }
        set index 0
        foreach site [spare_sites $points $count] {
            lassign $site x y
            lassign [spare_island $block ${name}_$index [expr {round($x)}] [expr {round($y)}] $clock $scan_enable] cells area
            puts [format "spares: island %s_%d at (%.2f, %.2f) um beside %d cells, %d spare cells" \
                      $name $index [expr {$x / $dbu}] [expr {$y / $dbu}] [llength $points] $cells]
            incr total_cells $cells
            incr total_area  $area
            incr total_islands
            incr index
        }
    }
    puts [format "spares: %d islands, %d cells, %.2f um2" $total_islands $total_cells \
              [expr {$total_area / double($dbu) / $dbu}]]
}
