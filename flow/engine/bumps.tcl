# ---------------------------------------------------------------------------
# bumps.tcl: bump map as IR feed points on M9
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] notch.tcl]

read_db $::env(STAGE_IN)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
set die [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

lassign [inside_corner $block] corner_x corner_y

# ---------------------------------------------------------------------------
# Bumps
# ---------------------------------------------------------------------------
# Bumps sit at their pitch from half a pitch in, VDD where column plus row is
# even. A bump is kept where its whole 16 um pad lies over the L. The grid
# centres a VDD strap 4 um west and a VSS strap 4 um east of each bump
# column, and each pad feeds its own strap at three points.
set pitch      $::env(ENGINE_BUMP_PITCH)
set first      [expr {$pitch / 2}]
set pad_half    8.0
set strap_side  4.0
set feed_steps {-6.0 0.0 6.0}

# M9 straps beside the bump pairs whose centre lies under a pad of their
# net: the VSS strap of the west spine's pair.
set extra_straps [dict create VDD {} VSS [list [expr {$::env(ENGINE_SPINE_PAIR_X) + $::env(ENGINE_SPINE_PAIR_STEP)}]]]

set points [dict create VDD {} VSS {}]
set count  [dict create VDD 0 VSS 0]
for {set column 0} {$first + $column * $pitch + $pad_half <= $die_width} {incr column} {
    for {set row 0} {$first + $row * $pitch + $pad_half <= $die_height} {incr row} {
        set x [expr {$first + $column * $pitch}]
        set y [expr {$first + $row * $pitch}]
        if {$x + $pad_half > $corner_x && $y + $pad_half > $corner_y} continue
        set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
        set strap_x [expr {$net eq "VDD" ? $x - $strap_side : $x + $strap_side}]
        set fed [list $strap_x]
        foreach extra [dict get $extra_straps $net] {
            if {abs($extra - $x) <= $pad_half} {
                lappend fed $extra
            }
        }
        foreach feed_x $fed {
            foreach step $feed_steps {
                dict lappend points $net [format {["M9", %.3f, %.3f]} $feed_x [expr {$y + $step}]]
            }
        }
        dict incr count $net
    }
}

# ---------------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------------
set out [open $::env(BUMPS_OUT) w]
puts $out "# ---------------------------------------------------------------------------"
puts $out "# bumps.toml: engine bump feed points, written by bumps.tcl"
puts $out "# ---------------------------------------------------------------------------"
puts $out ""
puts $out "\[power.sources\]"
foreach net {VDD VSS} {
    puts $out "$net = \["
    puts $out "  [join [dict get $points $net] ",\n  "],"
    puts $out "\]"
}
close $out

puts "grid: [dict get $count VDD] VDD and [dict get $count VSS] VSS bumps, [llength [dict get $points VDD]] and [llength [dict get $points VSS]] feed points"
