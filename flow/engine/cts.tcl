# ---------------------------------------------------------------------------
# cts.tcl: engine clock tree and repair at both corners
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] figures.tcl]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set_routing_layers \
    -signal $::env(ENGINE_MIN_ROUTING_LAYER)-$::env(ENGINE_MAX_ROUTING_LAYER) \
    -clock  $::env(ENGINE_MIN_CLOCK_LAYER)-$::env(ENGINE_MAX_ROUTING_LAYER)

# The platform prices clock wires at about 51 ohm/um, where the layers that
# carry the trunks have under 20.
set_wire_rc -clock -layer $::env(ENGINE_CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Clock plan
# ---------------------------------------------------------------------------
# A speed grade may set ENGINE_CLOCK_PLAN to trunk, which builds a planned
# trunk with a register tree per region in place of the steps below.
if {[info exists ::env(ENGINE_CLOCK_PLAN)] && $::env(ENGINE_CLOCK_PLAN) eq "trunk"} {
    source [file join [file dirname [info script]] clock_trunk.tcl]
} else {
    # ---------------------------------------------------------------------------
    # Tiles 3 and 4
    # ---------------------------------------------------------------------------
    # The chain hop round the inside corner is the longest, so both ends share
    # one buffer placed between their clock pins.
    proc pin_centre {iterm} {
        global dbu
        set box [$iterm getBBox]
        list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }

    set corner_pins [list [$block findITerm "g_tile\[3\].u_tile/clk"] [$block findITerm "g_tile\[4\].u_tile/clk"]]
    lassign [pin_centre [lindex $corner_pins 0]] x3 y3
    lassign [pin_centre [lindex $corner_pins 1]] x4 y4
    set corner_buffer [insert_buffer -buffer_cell $::env(ENGINE_CLOCK_ROOT_BUFFER) \
                           -load_pins [list [get_pins "g_tile\\\[3\\\].u_tile/clk"] [get_pins "g_tile\\\[4\\\].u_tile/clk"]] \
                           -location [list [expr {($x3 + $x4) / 2}] [expr {($y3 + $y4) / 2}]] \
                           -buffer_name tile_corner_clock -net_name tile_corner_clock]
    set_dont_touch $corner_buffer

    # ---------------------------------------------------------------------------
    # SRAM clocks
    # ---------------------------------------------------------------------------
    # The tree builder would put the SRAMs on the tiles' macro tree, some 150 ps
    # ahead of the registers that take their data. Each SRAM's clock pin gets a
    # buffer of its own beside it instead, which the tree then balances like a
    # register of the register tree.
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fakeram7_256x32"} continue
        set pin [$inst findITerm clk]
        lassign [pin_centre $pin] x y
        set buffer [insert_buffer -buffer_cell $::env(ENGINE_SRAM_CLOCK_BUFFER) \
                        -load_pins [get_pins [$inst getName]/clk] -location [list [expr {$x + 2.0}] $y] \
                        -buffer_name sram_clock -net_name sram_clock]
        set_dont_touch $buffer
    }

    # ---------------------------------------------------------------------------
    # Clock tree
    # ---------------------------------------------------------------------------
    # The tiles' Liberty gives their own insertion delay, by which the tree
    # reaches their clock pins ahead of the registers.
    clock_tree_synthesis \
        -root_buf             $::env(ENGINE_CLOCK_ROOT_BUFFER) \
        -buf_list             $::env(ENGINE_CLOCK_BUFFERS) \
        -sink_clustering_size $::env(ENGINE_CLOCK_CLUSTER_SIZE) \
        -max_skew             $::env(ENGINE_CLOCK_MAX_SKEW)

    # Port budgets count from the mean clock arrival at the registers, which
    # only exists once the tree is built.
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    estimate_wires placement

    # ---------------------------------------------------------------------------
    # Late branches
    # ---------------------------------------------------------------------------
    # The tree builder balances the branches behind clock gates coarsely, and
    # those of the configuration registers beside the far tiles came out up to
    # 55 ps after the registers' mean, with the leaves beside tile 0 some 40 ps.
    # That took the skew between register pairs over its target. A gate or leaf
    # buffer whose registers arrive later than the mean by more than the
    # tolerance takes its clock from one level higher in the tree, a round at a
    # time, and a buffer left without loads goes. The SRAMs' own clock buffers,
    # which kept them off the tiles' tree, may go this way too. A leaf buffer
    # whose registers arrive earlier by more than the tolerance gets a small pad
    # buffer at its input, which adds delay without loading the branch above.
    proc midway {pin} {
        expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
    }

    lassign [tile_insertion $::env(TILE_LIB_SS)] inside_early inside_late
    set inside [expr {($inside_early + $inside_late) / 2}]
    set tiles  {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "nfa_tile"} { lappend tiles $inst }
    }

    proc output_of {inst} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { return $iterm }
        }
        return NULL
    }

    proc driver_of {net} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { return [$iterm getInst] }
        }
        return NULL
    }

    proc branch_registers {inst} {
        set found {}
        set waiting [list [[output_of $inst] getNet]]
        while {[llength $waiting]} {
            set waiting [lassign $waiting net]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set master [[$iterm getInst] getMaster]
                if {[$master getName] eq "nfa_tile"} continue
                if {[regexp {^(BUF|INV|ICG)} [$master getName]]} {
                    lappend waiting [[output_of [$iterm getInst]] getNet]
                } elseif {[$master isSequential] || [$master isBlock]} {
                    lappend found $iterm
                }
            }
        }
        return $found
    }

    # Gates, and buffers that drive registers or SRAMs, on the clk tree
    proc clk_tree {} {
        set tree {}
        set waiting [list [[[ord::get_db_block] findBTerm clk] getNet]]
        while {[llength $waiting]} {
            set waiting [lassign $waiting net]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} continue
                if {[dict exists $tree $inst]} continue
                dict set tree $inst 1
                lappend waiting [[output_of $inst] getNet]
            }
        }
        return $tree
    }

    proc late_candidates {} {
        set found {}
        set tree [clk_tree]
        foreach inst [[ord::get_db_block] getInsts] {
            set master [$inst getMaster]
            if {[$inst isDoNotTouch] || ![dict exists $tree $inst]} continue
            if {[string match ICG* [$master getName]]} {
                lappend found $inst
            } elseif {[string match clkbuf_* [$inst getName]]} {
                foreach iterm [[[output_of $inst] getNet] getITerms] {
                    set load [[$iterm getInst] getMaster]
                    if {[$iterm isInputSignal] && ([$load isSequential] || [$load isBlock]) && [$load getName] ne "nfa_tile"} {
                        lappend found $inst
                        break
                    }
                }
            }
        }
        return $found
    }

    for {set round 1} {$round <= $::env(ENGINE_LATE_ROUNDS)} {incr round} {
        set total 0.0
        set count 0
        foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
            set master [get_property [get_cells -of_objects $pin] ref_name]
            if {[string match ICG* $master] || $master eq "nfa_tile" || [string match fakeram* $master]} continue
            set total [expr {$total + [midway $pin]}]
            incr count
        }
        set mean [expr {$total / $count}]

        set lifted {}
        set padded {}
        set gone {}
        foreach branch [late_candidates] {
            if {$branch in $gone} continue
            set registers [branch_registers $branch]
            if {![llength $registers]} continue
            set sum 0.0
            foreach iterm $registers {
                set sum [expr {$sum + [midway [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]}]
            }
            set late [expr {$sum / [llength $registers] - $mean}]
            if {$late < -$::env(ENGINE_LATE_TOLERANCE) && ![string match ICG* [[$branch getMaster] getName]]} {
                lassign [$branch getLocation] x y
                insert_buffer -buffer_cell $::env(ENGINE_EARLY_PAD) -load_pins [get_pins [$branch getName]/A] \
                              -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                              -buffer_name early_pad -net_name early_pad
                lappend padded [format "%s %.1f ps (%s)" [$branch getName] $late [[[lindex $registers 0] getInst] getName]]
                continue
            }
            if {$late <= $::env(ENGINE_LATE_TOLERANCE)} continue

            set clock_pin [expr {[string match ICG* [[$branch getMaster] getName]] ? [$branch findITerm CLK] : [$branch findITerm A]}]
            set lower_net [$clock_pin getNet]
            set parent    [driver_of $lower_net]
            if {$parent eq "NULL" || ![regexp {^BUF} [[$parent getMaster] getName]]} continue
            $clock_pin disconnect
            $clock_pin connect [[$parent findITerm A] getNet]
            lappend lifted [format "%s %.1f ps" [$branch getName] $late]
            if {[llength [$lower_net getITerms]] == 1} {
                lappend gone $parent
                $parent setDoNotTouch 0
                odb::dbInst_destroy $parent
                odb::dbNet_destroy $lower_net
            }
        }
        # A tile whose registers, at its pin plus its own insertion delay, arrive
        # late loses the buffer that drives its pin alone. The pad buffers after
        # global routing take back what that overshoots.
        foreach tile $tiles {
            set pin [$tile findITerm clk]
            set late [expr {[midway [get_pins [$tile getName]/clk]] + $inside - $mean}]
            if {$late <= $::env(ENGINE_LATE_TOLERANCE)} continue
            set pin_net [$pin getNet]
            set leaf    [driver_of $pin_net]
            if {$leaf eq "NULL" || [$leaf isDoNotTouch] || [llength [$pin_net getITerms]] != 2
                || ![regexp {^BUF} [[$leaf getMaster] getName]]} continue
            set upper_net [[$leaf findITerm A] getNet]
            $pin disconnect
            odb::dbInst_destroy $leaf
            odb::dbNet_destroy $pin_net
            $pin connect $upper_net
            lappend lifted [format "%s %.1f ps" [$tile getName] $late]
        }

        if {![llength $lifted] && ![llength $padded]} break
        puts "clock: round $round, [llength $lifted] late branches lifted: [join $lifted {, }]"
        puts "clock: round $round, [llength $padded] early leaves padded: [join $padded {, }]"
        estimate_wires placement
    }
    detailed_placement
    clock_figures clock
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
keep_spare_flops {
    repair_timing -setup -setup_margin $::env(ENGINE_SETUP_MARGIN) {*}$::setup_repair_options
}

# scan_en is freed for hold repair, so that the shift paths into the SE and
# SI pins, which the functional mode holds still, get their hold cells.
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
unset_dont_use $::env(ENGINE_HOLD_CELLS)
keep_spare_flops { repair_timing -hold -hold_margin $::env(ENGINE_HOLD_MARGIN) }
set_dont_use $::env(ENGINE_HOLD_CELLS)
set_case_analysis 0 $scan_enable

detailed_placement
check_placement

global_connect

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------
estimate_wires placement
timing_figures clock

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
write_db  $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
