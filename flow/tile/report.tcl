# ---------------------------------------------------------------------------
# report.tcl: utilization, placed timing, threshold mix, chains and pins
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   $::env(REPORT_DIR)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Area
# ---------------------------------------------------------------------------
report_design_area > $out/utilization.rpt
report_cell_usage  > $out/cells.rpt

# Threshold flavour by cell, taps left out
set flavours {R 0 L 0 SL 0}
set cells 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match TAPCELL* $name]} continue
    regexp {_ASAP7_75t_(\w+)$} $name -> flavour
    dict incr flavours $flavour
    incr cells
}
set file [open $out/threshold.rpt w]
dict for {flavour number} $flavours {
    puts $file [format "%-4s %7d %6.2f %%" $flavour $number [expr {100.0 * $number / $cells}]]
}
close $file

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------
check_setup -verbose > $out/check_setup.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 > $out/timing.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -format end > $out/timing_ends.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $out/hold_ideal.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

set worst [worst_slack -max]
set total [total_negative_slack -max]

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
# Each chain is followed back from its scan_out port, QN to SI from flop to
# flop, to the port that feeds it. Repair may have put buffers or inverter
# pairs into a QN net ahead of the next SI; the inverters are counted, since
# they change the polarity that the shift test expects.
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return {}
}

set file [open $out/chains.rpt w]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set net    [[$block findBTerm "$::env(SCAN_OUT)\[$chain\]"] getNet]
    set length    0
    set inverters 0
    while {[set source [driver $net]] ne {}} {
        set inst [$source getInst]
        set cell [[$inst getMaster] getName]
        if {[string match SDFH* $cell]} {
            incr length
            set net [[$inst findITerm SI] getNet]
        } elseif {[string match BUF* $cell]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match INV* $cell]} {
            incr inverters
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
        if {$net eq "NULL"} break
    }
    set start [expr {$net eq "NULL" ? "an open SI" : [join [lmap bterm [$net getBTerms] { $bterm getName }]]}]
    puts $file [format "chain %d %5d flops, %d inverters between flops, from %s" $chain $length $inverters $start]
}
close $file

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
set file [open $out/pins.rpt w]
foreach name [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]] {
    set bterm [$block findBTerm $name]
    set box   [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x     [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y     [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    puts $file [format "%-18s %-6s %-3s %9.3f %9.3f" $name [$bterm getIoType] [[$box getTechLayer] getName] $x $y]
}
close $file

puts [format "placed: cells %d, worst slack %.1f ps, total negative slack %.1f ps" $cells $worst $total]
