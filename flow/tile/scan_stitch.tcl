# ---------------------------------------------------------------------------
# scan_stitch.tcl: spare islands, then four chains by placement
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl

set block  [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# Islands beside the logic most likely to change, placed before the chains
# are stitched so that the chains take their flops.
source [file join $::env(FLOW_DIR) .. spares.tcl]

#   logic       anchors                     islands  clock
place_spare_islands $block {
    update      {cells u_update.active*}    10       clk
    repetition  {cells u_update.g_unit*}    4        clk
    match       {cells u_match.*}           8        clk
} $::env(SCAN_ENABLE)

# ---------------------------------------------------------------------------
# Flops by place
# ---------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set count [llength $flops]

# Each chain takes a band of the tile from west to east, equal in flops. In
# its band a chain climbs the western half and comes down the eastern half,
# so that both ends lie near the scan pins on the south edge. Rows of flops
# are read in alternate directions to keep each hop short.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set strip      [expr {8 * $row_height}]

proc serpentine {flops strip upward} {
    set rows {}
    foreach flop $flops {
        dict lappend rows [expr {[lindex $flop 2] / $strip}] $flop
    }
    set ordered {}
    set keys [lsort -integer [dict keys $rows]]
    if {!$upward} { set keys [lreverse $keys] }
    set eastward 1
    foreach key $keys {
        set row [lsort -integer -index 1 [dict get $rows $key]]
        if {!$eastward} { set row [lreverse $row] }
        lappend ordered {*}$row
        set eastward [expr {!$eastward}]
    }
    return $ordered
}

set by_x [lsort -integer -index 1 $flops]
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last  [expr {($chain + 1) * $count / $chains - 1}]
    set half  [expr {($first + $last + 1) / 2}]
    set climb [serpentine [lrange $by_x $first [expr {$half - 1}]] $strip 1]
    set fall  [serpentine [lrange $by_x $half $last] $strip 0]
    lappend order [concat $climb $fall]
}

# ---------------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------------
# Chains invert at every flop, since QN holds the complement of SI, so the
# shift test expects alternating polarity along each chain.
for {set chain 0} {$chain < $chains} {incr chain} {
    set scan_in  [[$block findBTerm "$::env(SCAN_IN)\[$chain\]"] getNet]
    set port     [$block findBTerm "$::env(SCAN_OUT)\[$chain\]"]
    set scan_out [$port getNet]

    set previous $scan_in
    foreach flop [lindex $order $chain] {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # The RTL ties scan_out low. The tie cell and its net go, and the port
    # joins the last QN; the port buffer comes with the others.
    foreach iterm [$scan_out getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    $port disconnect
    odb::dbNet_destroy $scan_out
    $port connect $previous

    puts "scan: chain $chain, [llength [lindex $order $chain]] flops, [$scan_in getName] to [$port getName]"
}

global_connect
check_supply_pins

# ---------------------------------------------------------------------------
# Save
# ---------------------------------------------------------------------------
write_db  $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
