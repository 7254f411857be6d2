# ---------------------------------------------------------------------------
# clock_trunk.tcl: planned clock trunk with register trees
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_balance.tcl]

set trunk_cell $::env(ENGINE_TRUNK_BUFFER)
set step       $::env(ENGINE_TRUNK_STEP)
set planned    {}

# A buffer at x, y that drives pins of one net; returns its input.
proc feed {cell iterms x y name} {
    global planned
    set pins {}
    foreach iterm $iterms {
        lappend pins [trunk_pin $iterm]
    }
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
                    -buffer_name $name -net_name $name]
    lappend planned $buffer
    [[ord::get_db_block] findInst [get_full_name $buffer]] findITerm A
}

# Repeaters from a buffer input back along the x-first way to a source at
# x, y, no two further apart than the step; returns the first input.
proc bridge {iterm x y name} {
    global trunk_cell step
    lassign [trunk_centre $iterm] x1 y1
    set length [expr {abs($x1 - $x) + abs($y1 - $y)}]
    set count  [expr {int(ceil($length / $step)) - 1}]
    for {set k $count} {$k >= 1} {incr k -1} {
        set along [expr {$length * $k / ($count + 1)}]
        set run   [expr {abs($x1 - $x)}]
        if {$along <= $run} {
            set point [list [expr {$x + ($x1 > $x ? $along : -$along)}] $y]
        } else {
            set point [list $x1 [expr {$y + ($y1 > $y ? 1 : -1) * ($along - $run)}]]
        }
        set iterm [feed $trunk_cell [list $iterm] {*}$point $name]
    }
    return $iterm
}

# ---------------------------------------------------------------------------
# Floorplan points
# ---------------------------------------------------------------------------
set clock_net [[$block findBTerm clk] getNet]
set port_box  [[$block findBTerm clk] getBBox]
set port_x    [expr {[$port_box xMax] / double($dbu)}]
set port_y    [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]

set tiles {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "nfa_tile"} {
        regexp {g_tile\\?\[(\d)\\?\]} [[$iterm getInst] getName] -> index
        dict set tiles $index $iterm
    }
}

# The south leg's tile pins stand lowest, and the corner channel runs up
# the east edges of the west leg.
set south_y 1e9
dict for {index iterm} $tiles {
    set south_y [expr {min($south_y, [lindex [trunk_centre $iterm] 1])}]
}
set west_leg  {}
set south_leg {}
set channel_x 0.0
dict for {index iterm} $tiles {
    lassign [trunk_centre $iterm] x y
    if {$y > $south_y + 1.0} {
        lappend west_leg [list $index $y]
        set channel_x [expr {max($channel_x, [[[$iterm getInst] getBBox] xMax] / double($dbu))}]
    } else {
        lappend south_leg [list $index $x]
    }
}
set west_leg  [lsort -real -decreasing -index 1 $west_leg]
set south_leg [lsort -real -decreasing -index 1 $south_leg]
set channel_x [expr {$channel_x + $::env(ENGINE_CORNER_CHANNEL) / 2.0}]
set offset    $::env(ENGINE_TRUNK_SPINE_OFFSET)
set spine_y   [expr {$south_y - $offset}]

# The trunk splits on the south spine where the way up the corner channel
# to the farthest west tile equals the way along the spine to the farthest
# south tile.
lassign [trunk_centre [dict get $tiles [lindex $west_leg 0 0]]] west_x west_y
lassign [trunk_centre [dict get $tiles [lindex $south_leg 0 0]]] south_x
set split_x [expr {max($channel_x, ($south_x + $west_x - ($west_y - $offset - $spine_y)) / 2.0)}]
puts [format "clock: trunk splits at (%.1f, %.1f), corner channel at x %.1f" $split_x $spine_y $channel_x]

# ---------------------------------------------------------------------------
# SRAM clocks
# ---------------------------------------------------------------------------
# Each SRAM's clock pin gets a buffer of its own beside it, which its
# register tree takes as a sink. The builder sets such a buffer well ahead
# of the registers, so the balance below pads each SRAM by its own pin.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x32"} continue
    set pin [$inst findITerm clk]
    lassign [trunk_centre $pin] x y
    feed $::env(ENGINE_SRAM_CLOCK_BUFFER) [list $pin] [expr {$x + 2.0}] $y sram_clock
}

# ---------------------------------------------------------------------------
# Register regions
# ---------------------------------------------------------------------------
# Every register, gate and SRAM buffer on clk joins the region of the
# nearest tile clock pin, or the corner's, whose anchor lies midway between
# the port and the corner channel.
set anchors [list corner [list [expr {($port_x + $channel_x) / 2}] [expr {($port_y + $spine_y) / 2}]]]
dict for {index iterm} $tiles {
    lappend anchors $index [trunk_centre $iterm]
}

set regions {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq "nfa_tile"} continue
    lassign [trunk_centre $iterm] x y
    set nearest ""
    set best    1e9
    foreach {name point} $anchors {
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$distance < $best} {
            set best    $distance
            set nearest $name
        }
    }
    dict lappend regions $nearest $iterm
}

set taps {}
dict for {name iterms} $regions {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [trunk_centre $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $iterms]
    set label [expr {$name eq "corner" ? "corner" : "tile$name"}]
    dict set taps $name [feed $trunk_cell $iterms [expr {$sum_x / $count}] [expr {$sum_y / $count}] register_tap_${label}_]
    puts [format "clock: region %s, %d sinks round (%.1f, %.1f)" $name $count [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# ---------------------------------------------------------------------------
# Trunk
# ---------------------------------------------------------------------------
# Built from the leaves back to the port. A tile's node stands below its
# clock pin and drives the pin and its region's register tree. Each leg is
# a balanced tree over its tiles' nodes, so that every tile pin lies the
# same length of wire and the same number of buffers from the split.
set nodes {}
dict for {index iterm} $tiles {
    lassign [trunk_centre $iterm] x y
    set loads [list $iterm]
    if {[dict exists $taps $index]} {
        lappend loads [bridge [dict get $taps $index] $x [expr {$y - $offset}] trunk]
    }
    dict set nodes $index [feed $trunk_cell $loads $x [expr {$y - $offset}] tile_node]
}

# Leaves are {input position} along the leg's line; a branch stands midway
# between the centres of its two halves.
proc balanced {leaves axis fixed name} {
    global trunk_cell
    if {[llength $leaves] == 1} {
        return [lindex $leaves 0]
    }
    set half  [expr {[llength $leaves] / 2}]
    set lower [balanced [lrange $leaves 0 [expr {$half - 1}]] $axis $fixed $name]
    set upper [balanced [lrange $leaves $half end] $axis $fixed $name]
    set middle [expr {([lindex $lower 1] + [lindex $upper 1]) / 2.0}]
    set point  [expr {$axis eq "x" ? [list $middle $fixed] : [list $fixed $middle]}]
    set loads  [list [bridge [lindex $lower 0] {*}$point trunk] [bridge [lindex $upper 0] {*}$point trunk]]
    list [feed $trunk_cell $loads {*}$point $name] $middle
}

set leaves {}
foreach entry [lsort -real -index 1 $south_leg] {
    lassign $entry index x
    lappend leaves [list [dict get $nodes $index] $x]
}
set east_arm [lindex [balanced $leaves x $spine_y trunk_east] 0]

# The corner's registers hang beside the lowest west tile's node, from
# where their tree starts as late as the tiles' trees.
set leaves {}
foreach entry [lsort -real -index 1 $west_leg] {
    lassign $entry index y
    set y [expr {$y - $offset}]
    set loads [list [bridge [dict get $nodes $index] $channel_x $y trunk]]
    if {![llength $leaves] && [dict exists $taps corner]} {
        lappend loads [bridge [dict get $taps corner] $channel_x $y trunk]
    }
    lappend leaves [list [feed $trunk_cell $loads $channel_x $y trunk_west] $y]
}
set west_arm [lindex [balanced $leaves y $channel_x trunk_west] 0]

set loads [list [bridge $east_arm $split_x $spine_y trunk] [bridge $west_arm $split_x $spine_y trunk]]
set split [feed $trunk_cell $loads $split_x $spine_y trunk_split]

set root_x [expr {$port_x + 2.0}]
feed $::env(ENGINE_CLOCK_ROOT_BUFFER) [list [bridge $split $root_x $port_y trunk]] $root_x $port_y trunk_root

# Later steps size or remove buffers placed by hand, unless these are
# marked once wired. The trunk's wires are drawn wide and spaced.
create_ndr -name clock_trunk -width $::env(ENGINE_TRUNK_WIDTH) -spacing $::env(ENGINE_TRUNK_SPACING)
foreach buffer $planned {
    set_dont_touch $buffer
    set net [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet]
    if {[string match trunk* [$net getName]]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
}
detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Register trees
# ---------------------------------------------------------------------------
# The trees behind the clock gates are built first. The builder then
# balances each tap's tree against the delay behind its gates, and leaves
# those trees and the trunk as they are.
proc gated_nets {iterms} {
    set nets {}
    foreach iterm $iterms {
        set gated [[$iterm getInst] findITerm GCLK]
        if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
            lappend nets [[$gated getNet] getName]
        }
    }
    return $nets
}

set gated_nets {}
dict for {name iterms} $regions {
    lappend gated_nets {*}[gated_nets $iterms]
}
set tap_nets {}
dict for {name iterm} $taps {
    lappend tap_nets [[[[$iterm getInst] findITerm Y] getNet] getName]
}
foreach nets [list $gated_nets $tap_nets] {
    clock_tree_synthesis \
        -clk_nets             $nets \
        -buf_list             $::env(ENGINE_CLOCK_BUFFERS) \
        -sink_clustering_size $::env(ENGINE_CLOCK_CLUSTER_SIZE) \
        -max_skew             $::env(ENGINE_TRUNK_TREE_SKEW)
}

# pclk gets its own tree from a root buffer at the port, as in the 1.0 GHz
# engine. The nets behind its clock gates get their trees first, or none at
# all, and the APB hold gate drives its 51 registers on one net; pclk's own
# tree is then balanced against the delay behind the gates, as for clk.
set pclk_net   [[$block findBTerm pclk] getNet]
set pclk_gated [gated_nets [$pclk_net getITerms]]
puts "clock: pclk gated nets [llength $pclk_gated]: $pclk_gated"
if {[llength $pclk_gated] > 0} {
    clock_tree_synthesis \
        -clk_nets             $pclk_gated \
        -buf_list             $::env(ENGINE_CLOCK_BUFFERS) \
        -sink_clustering_size $::env(ENGINE_CLOCK_CLUSTER_SIZE) \
        -max_skew             $::env(ENGINE_CLOCK_MAX_SKEW)
}
clock_tree_synthesis \
    -clk_nets             [list [$pclk_net getName]] \
    -root_buf             $::env(ENGINE_CLOCK_ROOT_BUFFER) \
    -buf_list             $::env(ENGINE_CLOCK_BUFFERS) \
    -sink_clustering_size $::env(ENGINE_CLOCK_CLUSTER_SIZE) \
    -max_skew             $::env(ENGINE_CLOCK_MAX_SKEW)

set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_wires placement

# ---------------------------------------------------------------------------
# Balance
# ---------------------------------------------------------------------------
balance_trunk {estimate_wires placement}
detailed_placement
clock_figures clock
