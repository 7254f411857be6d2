# ---------------------------------------------------------------------------
# floorplan.tcl: engine L outline, macros, spine regions, pins, taps
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]

proc microns {value} {
    global dbu
    expr {$value / double($dbu)}
}

proc to_dbu {value} {
    global dbu
    expr {round($value * $dbu)}
}

# Round a length in microns to a whole number of steps.
proc round_up {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

proc round_down {value step} {
    expr {floor($value / $step + 1e-9) * $step}
}

# ---------------------------------------------------------------------------
# Macros by query
# ---------------------------------------------------------------------------
# Instances are numbered by the tile index in their name (g_tile[3]...).
proc macros_of {master_name} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        if {![regexp {\[(\d+)\\?\]} [$inst getName] -> index]} {
            error "no tile index in [$inst getName]"
        }
        dict set found $index $inst
    }
    if {[dict size $found] != 8} {
        error "expected 8 instances of $master_name, found [dict size $found]"
    }
    return $found
}

set tiles [macros_of nfa_tile]
set srams [macros_of fakeram7_256x32]

set tile_master [[dict get $tiles 0] getMaster]
set sram_master [[dict get $srams 0] getMaster]
set tile_width  [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set sram_width  [microns [$sram_master getWidth]]

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

set spine_width    $::env(ENGINE_SPINE_WIDTH)
set tile_channel   $::env(ENGINE_TILE_CHANNEL)
set corner_channel $::env(ENGINE_CORNER_CHANNEL)
set south_spine    $::env(ENGINE_SOUTH_SPINE)
set east_margin    $::env(ENGINE_EAST_MARGIN)

# The inside corner of the L is the packet buffer's lower-left corner.
set notch_x [round_up [expr {$spine_width + $tile_width + $corner_channel}] $site_width]
set notch_y [round_up [expr {$south_spine + $tile_height}] $row_height]

# Tile pitches are whole numbers of pin tracks, so every tile of a row or
# column moves alike onto its tracks and no channel grows past its width.
set track_x [microns [[$tech findLayer $::env(ENGINE_PIN_LAYER_VERTICAL)] getPitch]]
set track_y [microns [[$tech findLayer $::env(ENGINE_PIN_LAYER_HORIZONTAL)] getPitch]]
set tile_pitch_x [round_down [expr {$tile_width + $tile_channel}] $track_x]
set tile_pitch_y [round_down [expr {$tile_height + $tile_channel}] $track_y]

set die_width  [round_up [expr {$notch_x + 4 * $tile_pitch_x - $tile_channel + $east_margin}] $site_width]
set die_height [round_up [expr {$notch_y + 4 * $tile_pitch_y}] $row_height]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
                     -core_area [list 0 0 $die_width $die_height] \
                     -site asap7sc7p5t
source $::env(MAKE_TRACKS)

puts [format "floorplan: outline %.3f x %.3f um, inside corner at (%.3f, %.3f), L area %.0f um2" \
          $die_width $die_height $notch_x $notch_y \
          [expr {$die_width * $die_height - ($die_width - $notch_x) * ($die_height - $notch_y)}]]

# ---------------------------------------------------------------------------
# Notch
# ---------------------------------------------------------------------------
# The packet buffer owns the notch on every layer: no rows, no placement and
# no wires, supply straps included.
create_blockage -region [list $notch_x $notch_y $die_width $die_height]

foreach layer_name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] \
        [to_dbu $notch_x] [to_dbu $notch_y] [to_dbu $die_width] [to_dbu $die_height]
}

# Rows stop at the notch's west edge, and the south leg also loses the row
# under it: that row's top rail would lie half inside the obstruction.
set notch_sites [expr {round($notch_x / $site_width)}]
foreach row [$block getRows] {
    set origin [$row getOrigin]
    if {[lindex $origin 1] < [to_dbu [expr {$notch_y - $row_height}]]} continue
    set name   [$row getName]
    set orient [$row getOrient]
    set row_site [$row getSite]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $row_site 0 [lindex $origin 1] $orient HORIZONTAL \
        $notch_sites [$row_site getWidth]
}

# ---------------------------------------------------------------------------
# Macro placement
# ---------------------------------------------------------------------------
# Places a macro, then moves it by less than a pitch so that its signal pins
# sit on the routing tracks: x from a pin on a vertical layer, y from one on
# a horizontal layer. Mirrored copies need their own shift.
proc place_on_tracks {inst x y orientation} {
    global block
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    set shift [dict create VERTICAL 0 HORIZONTAL 0]
    set done {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
        set direction [$layer getDirection]
        if {$direction in $done} continue
        set box [$iterm getBBox]
        if {$direction eq "VERTICAL"} {
            set tracks [[$block findTrackGrid $layer] getGridX]
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        } else {
            set tracks [[$block findTrackGrid $layer] getGridY]
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set first [lindex $tracks 0]
        set pitch [expr {[lindex $tracks 1] - $first}]
        set offset [expr {($centre - $first) % $pitch}]
        if {$offset > $pitch / 2} { set offset [expr {$offset - $pitch}] }
        dict set shift $direction [expr {-$offset}]
        lappend done $direction
    }
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[lindex $location 0] + [dict get $shift VERTICAL]}] \
                      [expr {[lindex $location 1] + [dict get $shift HORIZONTAL]}]
    $inst setPlacementStatus LOCKED
}

# West leg, tile 0 at the top. Tiles alternate FN and N so that each chain
# hop stays on one side: 0 to 1 and 2 to 3 in the west spine, 1 to 2 and 3
# to 4 in the channel along the notch.
set west_leg_bottom [expr {$notch_y + $tile_channel}]
foreach tile_index {0 1 2 3} {
    set y [expr {$west_leg_bottom + (3 - $tile_index) * $tile_pitch_y}]
    set orientation [expr {$tile_index % 2 == 0 ? "MY" : "R0"}]
    place_on_tracks [dict get $tiles $tile_index] $spine_width $y $orientation
}

# South leg, west to east, all N.
foreach tile_index {4 5 6 7} {
    set x [expr {$notch_x + ($tile_index - 4) * $tile_pitch_x}]
    place_on_tracks [dict get $tiles $tile_index] $x $south_spine R0
}

# SRAMs 0 to 3 stand in the west spine at the foot of their tile's band, so
# that rd_out (the lower third of the pin edge) faces the tile's channel.
# FN turns the pins east, towards the tile.
set sram_edge 2.0
foreach sram_index {0 1 2 3} {
    set y [expr {$west_leg_bottom + (3 - $sram_index) * $tile_pitch_y - $tile_channel / 2}]
    place_on_tracks [dict get $srams $sram_index] $sram_edge $y MY
}

# SRAMs 4 to 7 stand in a row in the corner block, pins east towards the
# south spine, with a column of cells between each pin edge and the next
# SRAM for the address mux and hold buffers.
set sram_pitch [expr {$sram_width + $::env(ENGINE_SRAM_GAP)}]
set corner_row_x [expr {$notch_x - $corner_channel - 4 * $sram_pitch}]
foreach sram_index {4 5 6 7} {
    set x [expr {$corner_row_x + ($sram_index - 4) * $sram_pitch}]
    place_on_tracks [dict get $srams $sram_index] $x [expr {$south_spine + 4.0}] MY
}

foreach {kind macros} [list tile $tiles sram $srams] {
    dict for {index inst} $macros {
        set box [$inst getBBox]
        puts [format "floorplan: %s %d at (%.3f, %.3f) to (%.3f, %.3f) %s" $kind $index \
                  [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] \
                  [$inst getOrient]]
    }
}

# ---------------------------------------------------------------------------
# Spine registers
# ---------------------------------------------------------------------------
# The registers that feed a tile or take its events (class vector, flags,
# reset copy, configuration, event skid buffer) are held to a region in the
# channel under the tile's pins, within 50 um of their centre, so every tile
# sees the same timing at its port. The chain and scan pins cross to the
# next tile. The halt copy is left free: its input comes from every tile
# and its output has a short budget, so the placer sets it between them.

# Registers that drive a net, looking back through up to two inverters or
# buffers put in by synthesis (QN outputs, fanout). "shared" if the net also
# reaches another tile.
proc registers_driving {net skip depth} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $skip} continue
        set master_name [[$inst getMaster] getName]
        if {$master_name eq "nfa_tile"} { return shared }
        if {![$iterm isOutputSignal]} continue
        if {[regexp {^(DFF|SDF)} $master_name]} {
            lappend found $inst
        } elseif {$depth > 0 && [regexp {^(INV|BUF)} $master_name]} {
            foreach input [$inst getITerms] {
                if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
                set behind [registers_driving [$input getNet] $inst [expr {$depth - 1}]]
                if {$behind eq "shared"} { return shared }
                lappend found {*}$behind
            }
        }
    }
    return $found
}

# Registers that a net reaches through at most two levels of logic, such as
# the event skid buffer's input mux.
proc registers_taking {net skip depth} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $skip || ![$iterm isInputSignal]} continue
        set master_name [[$inst getMaster] getName]
        if {$master_name eq "nfa_tile"} { return shared }
        if {[regexp {^(DFF|SDF)} $master_name]} {
            lappend found $inst
        } elseif {$depth > 0 && ![regexp {^(ICG|fakeram)} $master_name]} {
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                set ahead [registers_taking [$output getNet] $inst [expr {$depth - 1}]]
                if {$ahead eq "shared"} { return shared }
                lappend found {*}$ahead
            }
        }
    }
    return $found
}

proc spine_registers {tile} {
    set found {}
    foreach iterm [$tile getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^(clk|hold|halt|chain_|scan_)} $pin]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$iterm isInputSignal]} {
            set registers [registers_driving $net $tile 2]
        } else {
            set registers [registers_taking $net $tile 2]
        }
        if {$registers ne "shared"} { lappend found {*}$registers }
    }
    lsort -unique $found
}

set spine_reach $::env(ENGINE_SPINE_REACH)
set spine_depth $::env(ENGINE_SPINE_DEPTH)
foreach tile_index [dict keys $tiles] {
    set tile [dict get $tiles $tile_index]
    set left  {}
    set right {}
    foreach iterm [$tile getITerms] {
        if {[regexp {^chain_} [[$iterm getMTerm] getName]]} continue
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        lappend left [$box xMin]
        lappend right [$box xMax]
    }
    set centre [microns [expr {([tcl::mathfunc::min {*}$left] + [tcl::mathfunc::max {*}$right]) / 2}]]
    set south  [microns [[$tile getBBox] yMin]]

    set registers [spine_registers $tile]
    set region [odb::dbRegion_create $block tile${tile_index}_spine]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [to_dbu [expr {$centre - $spine_reach}]] [to_dbu [expr {$south - $spine_depth}]] \
                              [to_dbu [expr {$centre + $spine_reach}]] [to_dbu $south]
    set group [odb::dbGroup_create $region tile${tile_index}_spine]
    foreach inst $registers {
        $group addInst $inst
    }
    puts [format "floorplan: tile %d spine region of %d registers at x %.2f, under y %.2f" \
              $tile_index [llength $registers] $centre $south]
}

# ---------------------------------------------------------------------------
# Halt tree
# ---------------------------------------------------------------------------
# Every tile's hold reaches every halt copy in one cycle, so the OR tree
# between them sits at the inside corner, where the longest hop (tile 7 to
# the copy beside tile 0) is shortest. The tree is the logic after the hold
# pins that reaches more than one register; the gate in front of each copy
# stays with the copy.
proc registers_after {inst depth} {
    set found {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach iterm [[$output getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set master_name [[$load getMaster] getName]
            if {[regexp {^(DFF|SDF)} $master_name]} {
                lappend found $load
            } elseif {$depth > 0 && ![[$load getMaster] isBlock]} {
                lappend found {*}[registers_after $load [expr {$depth - 1}]]
            }
        }
    }
    lsort -unique $found
}

set tree {}
set waiting {}
dict for {tile_index tile} $tiles {
    foreach iterm [$tile getITerms] {
        if {[[$iterm getMTerm] getName] eq "hold"} { lappend waiting [$iterm getNet] }
    }
}
while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || $inst in $tree || [[$inst getMaster] isBlock]} continue
        if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
        if {[llength [registers_after $inst 8]] < 2} continue
        lappend tree $inst
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend waiting [$output getNet] }
        }
    }
}

set region [odb::dbRegion_create $block halt_tree]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [to_dbu [expr {$notch_x - $corner_channel - 8.0}]] [to_dbu $south_spine] \
                          [to_dbu [expr {$notch_x - 2.0}]] [to_dbu [expr {$south_spine + 40.0}]]
set group [odb::dbGroup_create $region halt_tree]
foreach inst $tree {
    $group addInst $inst
}
puts "floorplan: halt tree of [llength $tree] cells at the inside corner"

# ---------------------------------------------------------------------------
# Taps and macro halos
# ---------------------------------------------------------------------------
# Rows stop short of each macro by the halo, which leaves room for pin
# access and keeps cells off the macro edge.
tapcell -distance       $::env(ENGINE_TAP_DISTANCE) \
        -tapcell_master $::env(ENGINE_TAP_CELL) \
        -endcap_master  $::env(ENGINE_TAP_CELL) \
        -halo_width_x   $::env(ENGINE_HALO_X) \
        -halo_width_y   $::env(ENGINE_HALO_Y) \
        -row_min_width  2.0

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# Stream in, APB, clocks, resets and scan on the outer west edge of the
# corner block; the match stream on the south edge near the same corner.
set stream_in_pins [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid s_axis_tready}]
set control_pins   [get_ports {clk pclk rst_n presetn scan_en}]
set apb_pins       [get_ports {apb_*}]
set scan_pins      [get_ports {scan_in[*] scan_out[*]}]
set match_pins     [get_ports {m_axis_*}]

set_io_pin_constraint -pin_names $stream_in_pins -region left:4-36
set_io_pin_constraint -pin_names $control_pins   -region left:36-40
set_io_pin_constraint -pin_names $apb_pins       -region left:40-74
set_io_pin_constraint -pin_names $scan_pins      -region left:74-[expr {$notch_y - 4}]
set_io_pin_constraint -pin_names $match_pins     -region bottom:8-48

# The grid's M5 straps reach the south edge and drop vias to the row rail
# there, whose M3 and M4 pads would touch a port. The ports keep clear of
# each strap pair.
set strap_pitch  $::env(ENGINE_M5_STRAP_PITCH)
set strap_offset $::env(ENGINE_M5_STRAP_OFFSET)
lassign $::env(ENGINE_M5_STRAP_KEEP_OUT) keep_before keep_after
set keep_out {}
for {set x $strap_offset} {$x < $die_width} {set x [expr {$x + $strap_pitch}]} {
    lappend keep_out -exclude [format "bottom:%.3f-%.3f" [expr {max(0.0, $x - $keep_before)}] [expr {$x + $keep_after}]]
}

# A listed floorplan (ENGINE_PIN_LIST, written by pin_list.tcl) gives every
# pin its shape; each signal pin must be listed once.
if {[info exists ::env(ENGINE_PIN_LIST)]} {
    set listed [open $::env(ENGINE_PIN_LIST)]
    set placed 0
    foreach line [split [read $listed] "\n"] {
        if {[regexp {^# units (\d+)} $line -> units] && $units != $dbu} {
            error "floorplan: pin list in $units units a micron, the block in $dbu"
        }
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lassign $line name layer x_min y_min x_max y_max
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [llength [$bterm getBPins]] > 0} {
            error "floorplan: listed pin $name is not an unplaced port"
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] $x_min $y_min $x_max $y_max
        $bpin setPlacementStatus PLACED
        incr placed
    }
    close $listed
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
            error "floorplan: port [$bterm getName] is not in the pin list"
        }
    }
    puts "floorplan: $placed pins placed from the list"
} else {
    place_pins -hor_layers $::env(ENGINE_PIN_LAYER_HORIZONTAL) -ver_layers $::env(ENGINE_PORT_LAYER_VERTICAL) \
               -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks {*}$keep_out
}

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
set out $::env(STAGE_OUT)
write_db  $out.odb
write_def $out.def
