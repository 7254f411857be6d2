# ---------------------------------------------------------------------------
# final.tcl: engine fillers, final database, netlist and parasitics
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] figures.tcl]

set out   $::env(STAGE_OUT)
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Fillers
# ---------------------------------------------------------------------------
# Plain fillers only: decap cells added after routing can break spacing to
# the wires that now lie over their sites.
filler_placement $::env(ENGINE_FILL_CELLS)
check_placement

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
write_db      $out.odb
write_def     $out.def
write_verilog -remove_cells [concat $::env(ENGINE_TAP_CELL) $::env(ENGINE_FILL_CELLS)] $out.v

# ---------------------------------------------------------------------------
# Parasitics and figures
# ---------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $out.spef
}
timing_figures final
clock_figures final

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out.timing.rpt
report_checks -path_delay min -group_path_count 10 -digits 1                         >> $out.timing.rpt

# Cell area without taps and fillers, and the share of each flavour.
set dbu   [$block getDbUnitsPerMicron]
set area  0.0
set cells 0
set flavours {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in [concat $::env(ENGINE_TAP_CELL) $::env(ENGINE_FILL_CELLS)]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
    dict incr flavours $flavour
    incr cells
}
puts [format "final: %d cells, %.1f um2, SLVT %.1f %%, LVT %.1f %%" $cells $area \
          [expr {100.0 * [dict get $flavours SL] / $cells}] [expr {100.0 * [dict get $flavours L] / $cells}]]
