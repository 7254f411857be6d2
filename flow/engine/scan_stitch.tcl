# ---------------------------------------------------------------------------
# scan_stitch.tcl: spare islands, then top chains 16 to 19
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# Islands beside the logic most likely to change, placed before the chains
# are stitched so that the chains take their flops. One island stands by
# the read-data register, where a new status bit would enter.
source [file join $::env(FLOW_DIR) .. spares.tcl]

set spine_islands {}
for {set tile 0} {$tile < 8} {incr tile} {
    lappend spine_islands spine$tile [list group tile${tile}_spine] 1 clk
}

#   logic      anchors                                           islands  clock
place_spare_islands $block [concat {
    apb        {cells u_apb.*}                                   1        pclk
    read_data  {cells u_registers.response_rdata*}               1        clk
    registers  {cells u_registers.*}                             1        clk
    halt       {group halt_tree cells halt_stream*}              1        clk
    queue      {cells u_queue.*}                                 1        clk
} $spine_islands] $::env(SCAN_ENABLE)

# ---------------------------------------------------------------------------
# Flops by clock
# ---------------------------------------------------------------------------
# A flop's clock is the port found by walking back from its clock pin
# through the clock gates.
proc clock_port_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq "NULL" || ![string match ICG* [[$driver getMaster] getName]]} break
        set net [[$driver findITerm CLK] getNet]
    }
    error "scan: no clock port behind [[$iterm getInst] getName]"
}

set flops [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict lappend flops [clock_port_of [$inst findITerm CLK]] $inst
}

# ---------------------------------------------------------------------------
# Synchronizers
# ---------------------------------------------------------------------------
# A first stage goes into its chain right before its second stage, so that
# it feeds nothing but the next flop and no chain ends on it.
set synchronizers {u_core_reset_sync u_apb_reset_sync u_registers.u_sync_request
                   u_apb.u_sync_acknowledge u_apb.u_sync_core_reset}
set stages {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\.stage([12])\M} [$inst getName] -> synchronizer stage] && $synchronizer in $synchronizers} {
        dict set stages $synchronizer $stage $inst
    }
}
set first_stage_before {}
foreach synchronizer $synchronizers {
    if {![dict exists $stages $synchronizer 1] || ![dict exists $stages $synchronizer 2]} {
        error "scan: no two stages found in $synchronizer"
    }
    dict set first_stage_before [dict get $stages $synchronizer 2] [dict get $stages $synchronizer 1]
}
set first_stages [dict values $first_stage_before]

# ---------------------------------------------------------------------------
# Order along the L
# ---------------------------------------------------------------------------
set die      [$block getDieArea]
set corner_y [expr {round([lindex [inside_corner $block] 1] * [$block getDefUnits])}]

# Flops are placed by their distance along the L, from the top of the west
# leg down to the corner block and east along the south leg, and by their
# depth across the leg.
proc along_and_across_point {x y} {
    global die corner_y
    if {$y >= $corner_y} {
        return [list [expr {[$die yMax] - $y}] $x]
    }
    return [list [expr {[$die yMax] - $corner_y + $x}] $y]
}

proc along_and_across {inst} {
    along_and_across_point {*}[$inst getLocation]
}

# A chain runs out along the outer half of its band and back along the
# inner half, starting and ending at the band's end nearer to the scan
# pins. Strips of eight rows are read in alternate directions to keep each
# hop short.
set strip [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

proc serpentine {entries ascending} {
    global strip
    set strips {}
    foreach entry $entries {
        dict lappend strips [expr {int([lindex $entry 1] / $strip)}] $entry
    }
    set keys [lsort -integer [dict keys $strips]]
    if {!$ascending} { set keys [lreverse $keys] }
    set ordered {}
    set rising 1
    foreach key $keys {
        set row [lsort -integer -index 2 [dict get $strips $key]]
        if {!$rising} { set row [lreverse $row] }
        lappend ordered {*}$row
        set rising [expr {!$rising}]
    }
    return $ordered
}

proc band_order {insts pins_along} {
    set entries {}
    set along {}
    foreach inst $insts {
        set place [along_and_across $inst]
        lappend entries [list $inst {*}$place]
        lappend along [lindex $place 0]
    }
    set first [tcl::mathfunc::min {*}$along]
    set last  [tcl::mathfunc::max {*}$along]
    set ascending [expr {abs($first - $pins_along) <= abs($last - $pins_along)}]

    set by_depth [lsort -integer -index 2 $entries]
    set half [expr {[llength $by_depth] / 2}]
    set outward [serpentine [lrange $by_depth 0 [expr {$half - 1}]] $ascending]
    set inward  [serpentine [lrange $by_depth $half end] [expr {!$ascending}]]
    set order {}
    foreach entry [concat $outward $inward] {
        lappend order [lindex $entry 0]
    }
    return $order
}

# Chains 16 to 18 take the clk flops in three bands of equal count along
# the L, chain 19 all pclk flops.
proc pins_along {chain} {
    set box [[lindex [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
    lindex [along_and_across_point [$box xMin] [$box yMin]] 0
}

set chains {}
set core_flops {}
foreach inst [dict get $flops clk] {
    if {$inst ni $first_stages} {
        lappend core_flops [list $inst [lindex [along_and_across $inst] 0]]
    }
}
set core_flops [lsort -integer -index 1 $core_flops]
set count [llength $core_flops]
foreach chain {16 17 18} {
    set band {}
    foreach entry [lrange $core_flops [expr {($chain - 16) * $count / 3}] [expr {($chain - 15) * $count / 3 - 1}]] {
        lappend band [lindex $entry 0]
    }
    dict set chains $chain [band_order $band [pins_along $chain]]
}

set apb_flops {}
foreach inst [dict get $flops pclk] {
    if {$inst ni $first_stages} { lappend apb_flops $inst }
}
dict set chains 19 [band_order $apb_flops [pins_along 19]]

# ---------------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------------
# QN holds the complement of SI, so each chain inverts once a flop and the
# shift test expects the parity of its length.
set longest 0
dict for {chain order} $chains {
    set stitched {}
    foreach inst $order {
        if {[dict exists $first_stage_before $inst]} {
            lappend stitched [dict get $first_stage_before $inst]
        }
        lappend stitched $inst
    }

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $stitched {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # The RTL ties the output low with a cell of its own, which goes.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tied
    $port connect $previous

    set length [llength $stitched]
    if {$length > $longest} { set longest $length }
    puts [format "scan: chain %d, %d flops, %s, from %s to %s" $chain $length \
              [expr {$length % 2 ? "inverting" : "not inverting"}] \
              [[lindex $stitched 0] getName] [[lindex $stitched end] getName]]
}

# Every flop is in exactly one chain.
set open 0
foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si ne "NULL" && [$si getNet] eq "NULL"} { incr open }
}
if {$open} {
    error "scan: $open flops left out of every chain"
}
if {$longest > $::env(ENGINE_SCAN_MAX_LENGTH)} {
    error "scan: a chain of $longest flops is longer than $::env(ENGINE_SCAN_MAX_LENGTH)"
}

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
write_db  $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
