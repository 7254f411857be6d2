# ---------------------------------------------------------------------------
# figures.tcl: engine estimates, timing and clock figures
# ---------------------------------------------------------------------------

# Nets held by case analysis get no wires from the estimate and keep those
# of the last estimate made while they were free. scan_en is freed
# meanwhile, or its paths to every SE pin read short for hold.
proc estimate_wires {kind} {
    set scan_enable [get_ports scan_en]
    unset_case_analysis $scan_enable
    estimate_parasitics -$kind
    set_case_analysis 0 $scan_enable
}

# Setup and hold of the functional mode at each corner, then hold with
# scan_en free, which adds the shift paths into the SE and SI pins.
proc timing_figures {stage} {
    foreach corner $::env(CORNERS) {
        puts [format "%s: %s setup %.1f ps, TNS %.1f ps, hold %.1f ps, TNS %.1f ps" $stage $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
    set scan_enable [get_ports scan_en]
    unset_case_analysis $scan_enable
    puts [format "%s: hold with scan_en free %.1f ps" $stage [worst_slack -min]]
    set_case_analysis 0 $scan_enable
}

# Arrival midway between early and late at a pin, as the port budgets
# count it.
proc arrival_at {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "clock: no arrival of clk at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

# The tile's own insertion delay from its Liberty, early and late, at the
# sharpest clock edge that the table holds.
proc tile_insertion {liberty} {
    set channel [open $liberty]
    set text [read $channel]
    close $channel
    set found {}
    foreach kind {min max} {
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([\d.]+)} $kind]
        if {![regexp $pattern $text -> delay]} {
            error "clock: no ${kind}_clock_tree_path in $liberty"
        }
        lappend found $delay
    }
    return $found
}

# Each tile's clock pin against the mean of the top's registers, then the
# spread over the registers of both levels, the tiles' own as their Liberty
# gives them: once midway between early and late arrival, and once from the
# earliest early to the latest late arrival, derates included.
proc clock_figures {stage} {
    foreach corner $::env(CORNERS) {
        set mean [mean_clock_arrival clk $corner]
        puts [format "%s: %s clk registers at %.1f ps on average, pclk %.1f ps" $stage $corner \
                  $mean [mean_clock_arrival pclk $corner]]
        lassign [tile_insertion $::env(TILE_LIB_$corner)] inside_early inside_late

        set earliest 1e9
        set latest  -1e9
        set lowest   1e9
        set highest -1e9
        foreach pin [all_registers -clock clk -clock_pins] {
            with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
            if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} continue
            set name   [get_full_name $pin]
            set middle [expr {($early + $late) / 2}]
            if {[string match *u_tile/clk $name]} {
                puts [format "%s: %s %s at %.1f ps, %.1f ps ahead" $stage $corner $name $middle \
                          [expr {$mean - $middle}]]
                set early  [expr {$early + $inside_early}]
                set late   [expr {$late + $inside_late}]
                set low    [expr {$middle + $inside_early}]
                set high   [expr {$middle + $inside_late}]
            } else {
                set low    $middle
                set high   $middle
            }
            set earliest [expr {min($earliest, $early)}]
            set latest   [expr {max($latest, $late)}]
            set lowest   [expr {min($lowest, $low)}]
            set highest  [expr {max($highest, $high)}]
        }
        puts [format "%s: %s clk over both levels %.1f ps apart midway, %.1f ps early to late (%.1f to %.1f ps)" \
                  $stage $corner [expr {$highest - $lowest}] [expr {$latest - $earliest}] $earliest $latest]
        report_clock_skew -corner $corner -digits 1
    }
}
