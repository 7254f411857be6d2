# ---------------------------------------------------------------------------
# checks.tcl: stage checks, estimates and timing figures
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# The timer only warns where a get_ports, get_pins or get_cells finds
# nothing and then drops the constraint, so such a warning stops the stage,
# as does any other that names a line of the file. Library warnings that
# come up as the timing graph is built are left alone. Every endpoint must
# be timed as well.
proc read_constraints {sdc} {
    set messages [logged read_sdc $sdc]
    set warnings [lsearch -all -inline -regexp $messages \
        "WARNING STA-.*(not found|[file tail $sdc] line)"]
    if {[llength $warnings]} {
        error "constraints: $sdc gave [llength $warnings] warnings, the first: [lindex $warnings 0]"
    }

    set messages [logged check_setup -verbose]
    set gaps [lsearch -all -inline $messages {Warning: *}]

    # Scan inputs stay open from the flop swap until the chains are stitched
    # after global placement, and count as unconstrained until then.
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        set pin [$inst findITerm SI]
        if {$pin ne "NULL" && [$pin getNet] eq "NULL"} {
            incr open
        }
    }
    set gaps [lsearch -all -inline -not $gaps "Warning: There are $open unconstrained endpoints."]

    if {[llength $gaps]} {
        error "constraints: $sdc leaves ports or endpoints untimed: [join $gaps]"
    }
}

# Runs a command and returns the lines that it logged.
proc logged {args} {
    set channel [file tempfile path]
    close $channel

    log_begin $path
    set failed [catch {uplevel 1 $args} reason]
    log_end

    set channel [open $path]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    file delete $path

    if {$failed} {
        error $reason
    }
    return $lines
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# Each macro is placed and fixed, lies inside the core and has its origin on
# the manufacturing grid and on the sites and rows of the core, so that the
# rows beside it stay whole. Overlaps are left to check_placement.
proc check_macros {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set grid  [[[ord::get_db] getTech] getManufacturingGrid]
    set site  [[lindex [$block getRows] 0] getSite]
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [string tolower [$inst getPlacementStatus]], not fixed"
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name reaches outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name has its origin off the manufacturing grid"
        }
        if {($x - [$core xMin]) % [$site getWidth] || ($y - [$core yMin]) % [$site getHeight]} {
            lappend faults "$name has its origin off the site grid"
        }
    }
    if {[llength $faults]} {
        error "macros: [join $faults {; }]"
    }
}

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------
# Every supply pin of every instance sits on a supply net of its own kind,
# and each supply net is one connected grid that reaches its pins.
proc check_supply_pins {} {
    set block  [ord::get_db_block]
    set faults 0
    set first  {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                incr faults
                if {$first eq {}} {
                    set first "[$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    if {$faults} {
        error "supplies: $faults supply pins on no supply net of their kind, the first $first"
    }
}

proc check_supplies {} {
    check_supply_pins
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            check_power_grid -net [$net getName]
        }
    }
}

# ---------------------------------------------------------------------------
# Estimates and timing figures
# ---------------------------------------------------------------------------
# Nets held by case analysis get no wires from the estimate, and keep those
# estimated while they were free. scan_en is therefore freed meanwhile, or
# its paths to every SE pin would read some 40 ps short for hold.
proc estimate_placement {} {
    set scan_enable [get_ports $::env(SCAN_ENABLE)]
    unset_case_analysis $scan_enable
    estimate_parasitics -placement
    set_case_analysis 0 $scan_enable
}

# Setup and hold of the functional mode at each corner, then hold with
# scan_en free, which adds its paths to the SE pins of the shift mode.
proc timing_figures {stage} {
    foreach corner $::env(CORNERS) {
        puts [format "%s: %s setup %.1f ps, TNS %.1f ps, hold %.1f ps, TNS %.1f ps" $stage $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
    set scan_enable [get_ports $::env(SCAN_ENABLE)]
    unset_case_analysis $scan_enable
    puts [format "%s: hold with scan_en free %.1f ps" $stage [worst_slack -min]]
    set_case_analysis 0 $scan_enable
}
