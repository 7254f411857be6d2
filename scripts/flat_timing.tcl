# ---------------------------------------------------------------------------
# flat_timing.tcl: engine and tiles timed flat, one mode and corner
# ---------------------------------------------------------------------------

set mode       $::env(FLAT_MODE)
set corner     $::env(FLAT_CORNER)
set top        $::env(FLAT_TOP)
set block      $::env(FLAT_BLOCK)
set tiles      $::env(FLAT_BLOCK_COUNT)
set skew_limit $::env(FLAT_SKEW_LIMIT)
set macros     $::env(FLAT_MACROS)
set report     $::env(FLAT_REPORT)

set_thread_count 4

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
set missing {}
foreach path [concat $::env(FLAT_LIBS) $::env(FLAT_SDC) $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) \
                  $::env(FLAT_BLOCK_NETLIST) $::env(FLAT_BLOCK_SPEF)] {
    if {![file exists $path]} {
        lappend missing $path
    }
}
if {[llength $missing]} {
    foreach path $missing {
        puts "flat: missing file $path"
    }
    exit 1
}

foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(FLAT_BLOCK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $top

set instances {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $block} {
        lappend instances $cell
    }
}
if {[llength $instances] != $tiles} {
    puts "flat: $top holds [llength $instances] instances of $block, not $tiles"
    exit 1
}

# ---------------------------------------------------------------------------
# Parasitics and constraints
# ---------------------------------------------------------------------------
proc read_parasitics {instances} {
    read_spef $::env(FLAT_TOP_SPEF)
    foreach instance $instances {
        read_spef -path [get_full_name $instance] $::env(FLAT_BLOCK_SPEF)
    }
}

# The port budgets in the SDC count from the mean clock arrival of the
# registers, which needs the extracted tree, and the SDC's loads are only
# timed right once the parasitics are read after them. So the parasitics
# are read on both sides of the SDC.
read_parasitics $instances
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_parasitics $instances

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns  [sta::worst_slack -min]
set hold_tns  [sta::total_negative_slack -min]

# The worst paths of each group, written while the clock gates' enable
# checks still count, so that the path behind the setup WNS is among them
set paths [file rootname $report].paths
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $paths
report_checks -path_delay min -group_path_count 5 -digits 1 >> $paths

file delete [file rootname $report].skew

set lines {}
lappend lines [format "flat: %s %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
    $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
set misses {}
if {$setup_wns < 0} {
    lappend misses [format "setup WNS %.1f ps" $setup_wns]
}
if {$hold_wns < 0} {
    lappend misses [format "hold WNS %.1f ps" $hold_wns]
}

# Endpoints that must keep a setup margin of their own, such as those that a
# metal-only ECO may lengthen
if {[info exists ::env(FLAT_MARGIN_PINS)] && $::env(FLAT_MARGIN_PINS) ne ""} {
    set margin_pins [get_pins -quiet $::env(FLAT_MARGIN_PINS)]
    if {![llength $margin_pins]} {
        lappend misses "no pin matches $::env(FLAT_MARGIN_PINS)"
    } else {
        set worst ""
        foreach path [find_timing_paths -to $margin_pins -path_delay max -group_path_count [llength $margin_pins] -endpoint_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack [get_full_name [get_property $path endpoint]]]
            }
        }
        set verdict [expr {[lindex $worst 0] >= $::env(FLAT_MARGIN_PS) ? "within" : "under"}]
        lappend lines [format "flat: %s %s setup margin of %d endpoints %s: worst %.1f ps at %s, %s %s ps" \
            $mode $corner [llength $margin_pins] $::env(FLAT_MARGIN_PINS) [lindex $worst 0] [lindex $worst 1] \
            $verdict $::env(FLAT_MARGIN_PS)]
        if {[lindex $worst 0] < $::env(FLAT_MARGIN_PS)} {
            lappend misses [format "setup margin %.1f ps under %s ps at %s" [lindex $worst 0] $::env(FLAT_MARGIN_PS) [lindex $worst 1]]
        }
    }
}

# ---------------------------------------------------------------------------
# Clock skew between register pairs
# ---------------------------------------------------------------------------
# The skew of a clock is the largest difference between the launching and
# the capturing register's clock arrival over every timed pair, with the
# derates and common path pessimism removal of the timing engine, and
# without the clock uncertainty, which is margin and not skew. Slack is taken
# above, so the clock gates' enable checks are switched off here. A gate is
# no register and sits ahead of its own registers by the depth of the tree
# that it drives, and its enable is timed as a slack above and by sign-off.
set gates {}
foreach cell [get_cells -hierarchical *] {
    if {[string match ICG* [get_property $cell ref_name]]} {
        lappend gates $cell
    }
}
set_disable_timing -from CLK -to ENA $gates
set_disable_timing -from CLK -to SE $gates
lappend lines "flat: [llength $gates] clock gates left out of the skew"

foreach clock [all_clocks] {
    foreach check {setup hold} {
        sta::redirect_string_begin
        report_clock_skew -$check -clock $clock -digits 1
        set text [sta::redirect_string_end]
        set terms {}
        foreach line [split $text "\n"] {
            if {[regexp {^\s*(-?[0-9.]+)\s+(source latency|target latency|CRPR)} $line -> value]} {
                lappend terms $value
            }
        }
        if {[llength $terms] != 3} {
            lappend misses "[get_name $clock] $check skew not reported"
            continue
        }
        set skew [expr {abs([tcl::mathop::+ {*}$terms])}]
        set verdict [expr {$skew <= $skew_limit ? "within" : "over"}]
        lappend lines [format "flat: %s %s %s %s skew %.1f ps between register pairs, %s %s ps" \
            $mode $corner [get_name $clock] $check $skew $verdict $skew_limit]
        set file [open [file rootname $report].skew a]
        puts $file $text
        close $file
        if {$skew > $skew_limit} {
            lappend misses [format "%s %s skew %.1f ps over %s ps" [get_name $clock] $check $skew $skew_limit]
        }
    }
}

# For information, the spread of the arrivals of all registers, each taken
# midway between its early and late arrival. Clock gates and the SRAMs are
# left out.
foreach clock [all_clocks] {
    set low  ""
    set high ""
    set count 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master] || $master in $macros} continue
        set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
        if {$low eq "" || $arrival < [lindex $low 0]} {
            set low [list $arrival [get_full_name $pin]]
        }
        if {$high eq "" || $arrival > [lindex $high 0]} {
            set high [list $arrival [get_full_name $pin]]
        }
        incr count
    }
    if {!$count} continue

    lappend lines [format "flat: %s %s %s arrival spread %.1f ps midway over %d registers, for information" \
        $mode $corner [get_name $clock] [expr {[lindex $high 0] - [lindex $low 0]}] $count]
    lappend lines [format "flat:   earliest %.1f ps at %s" {*}$low]
    lappend lines [format "flat:   latest   %.1f ps at %s" {*}$high]
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
set file [open $report w]
foreach line $lines {
    puts $line
    puts $file $line
}
close $file

# Chain hops between tiles, for the record. The last tile's chain outputs
# drive nothing.
foreach instance $instances {
    set chain {}
    foreach pin [get_pins -of_objects $instance] {
        if {[string match */chain_out* [get_full_name $pin]] && [llength [get_nets -of_objects $pin]]} {
            lappend chain $pin
        }
    }
    set file [open $paths a]
    puts $file "\nChain hop from [get_full_name $instance]"
    close $file
    if {[llength $chain]} {
        report_checks -path_delay max -through $chain -format end -digits 1 >> $paths
    }
}

if {[llength $misses]} {
    error "flat: $mode $corner misses [join $misses {, }]"
}
