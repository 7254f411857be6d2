# ---------------------------------------------------------------------------
# detail_place.tcl: engine repair and legal placement
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set out $::env(STAGE_OUT)

set_routing_layers -signal $::env(ENGINE_MIN_ROUTING_LAYER)-$::env(ENGINE_MAX_ROUTING_LAYER)

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------
# Every port that switches gets its own buffer, the stitched scan ports too.
# Clock inputs are left to the tree, and scan_en, which case analysis holds,
# to the fanout tree that repair builds.
buffer_ports

# ---------------------------------------------------------------------------
# SRAM read buffers
# ---------------------------------------------------------------------------
# The repair leaves the nets that an SRAM drives as they are, and those to
# the class registers beside the far tiles run some 400 um on the lower
# layers. Where a read buffer is set, each read net gets one beside its pin,
# which the repair then sizes and extends.
if {[info exists ::env(ENGINE_SRAM_READ_BUFFER)]} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fakeram7_256x32"} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
            set box [$iterm getBBox]
            set x [expr {[$box xMax] / double($dbu) + 2.0}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            insert_buffer -buffer_cell $::env(ENGINE_SRAM_READ_BUFFER) -net [$net getName] \
                          -location [list $x $y] -buffer_name sram_read -net_name sram_read
            incr count
        }
    }
    puts "placed: $count SRAM read nets buffered at their pins"
}

# ---------------------------------------------------------------------------
# Electrical repair and legalization
# ---------------------------------------------------------------------------
estimate_parasitics -placement
keep_spare_flops { repair_design }
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------
estimate_parasitics -placement
keep_spare_flops { repair_timing -setup {*}$::setup_repair_options }
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
estimate_parasitics -placement
report_worst_slack -max                                              > $out.timing.rpt
report_tns                                                          >> $out.timing.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 >> $out.timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 1         >> $out.timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out.electrical.rpt
report_design_area                                                   > $out.area.rpt
check_setup -verbose                                                 > $out.check_setup.rpt
puts [format "placed: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
          [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
write_db  $out.odb
write_def $out.def
