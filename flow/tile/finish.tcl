# ---------------------------------------------------------------------------
# finish.tcl: fillers, final database, netlist and parasitics
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl

# ---------------------------------------------------------------------------
# Fillers
# ---------------------------------------------------------------------------
# Plain fillers only: decap cells added after routing can break spacing to
# the wires that now lie over their sites.
filler_placement $::env(FILL_CELLS)
check_placement
check_macros

global_connect
check_supplies

# ---------------------------------------------------------------------------
# Save
# ---------------------------------------------------------------------------
write_db      $::env(STAGE_OUT).odb
write_def     $::env(STAGE_OUT).def
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $::env(STAGE_OUT).v

# ---------------------------------------------------------------------------
# Parasitics and figures
# ---------------------------------------------------------------------------
# The timer sees the extracted wires only once they are read back.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_OUT).spef
read_spef  $::env(STAGE_OUT).spef

timing_figures final

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set area  0.0
set cells 0
set flavours {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in [concat $::env(TAP_CELL) $::env(FILL_CELLS)]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
    dict incr flavours $flavour
    incr cells
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts [format "final: %d cells, %.1f um2, %.1f %% of the core, SLVT %.1f %%, LVT %.1f %%" \
    $cells $area [expr {100 * $area / $core_area}] \
    [expr {100.0 * [dict get $flavours SL] / $cells}] [expr {100.0 * [dict get $flavours L] / $cells}]]

foreach corner $::env(CORNERS) {
    report_clock_latency -corner $corner -digits 1
    puts [format "final: %s mean insertion delay %.1f ps" $corner [mean_clock_arrival clk $corner]]
}
