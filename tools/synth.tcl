# ---------------------------------------------------------------------------
# synth.tcl: gatesyn synthesis of one level
# ---------------------------------------------------------------------------

set options [dict merge {blackboxes {} effort medium dont_use {}} $argv]
foreach key {top rtl sdc libraries out} {
    if {![dict exists $options $key]} { error "synth.tcl: missing '$key'" }
}
set top [dict get $options top]
set out [dict get $options out]
file mkdir $out

set_thread_count 4

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
read_liberty {*}[dict get $options libraries]

set_dont_use [dict get $options dont_use]

set_tie_cells -per_port

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
set blackbox_options {}
foreach module [dict get $options blackboxes] { lappend blackbox_options -blackbox $module }
read_rtl -top $top -ignore_assertions {*}$blackbox_options {*}[dict get $options rtl]

# Registers keep their names and polarity, and none is dropped or merged,
# so that the sign-off's register-by-register check pairs every flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff [dict get $options sdc]

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------
synthesize -effort [dict get $options effort] -stages $out/stages

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
report_results                 > $out/results.rpt
report_cell_usage              > $out/cells.rpt
report_checks -path_count 20   > $out/timing.rpt
report_estimate -path_count 20 > $out/estimate.rpt

write_netlist $out/$top.v
