# ---------------------------------------------------------------------------
# eco_halt_seen.tcl: STATUS.HALT_SEEN from spare cells, metal only
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] figures.tcl]
source $::env(ECO_NETS)

set out   $::env(STAGE_OUT)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set_routing_layers \
    -signal $::env(ENGINE_MIN_ROUTING_LAYER)-$::env(ENGINE_MAX_ROUTING_LAYER) \
    -clock  $::env(ENGINE_MIN_CLOCK_LAYER)-$::env(ENGINE_MAX_ROUTING_LAYER)

# ---------------------------------------------------------------------------
# Function
# ---------------------------------------------------------------------------
# The flag's flop holds the flag itself, as the RTL's register does, and
# drives its complement on QN:
#   served   = CHECK & target STATUS & read, NOR of the decode's complements
#   kept     = halt | flag & ~served, as OAI21 of ~flag, served and ~halt
#   D        = ~rst & kept, as NAND2 and an inverter
#   rdata[5] = old D | served & flag, as AO21
# A halt in the serving cycle keeps the flag, and the core reset clears it.

# ---------------------------------------------------------------------------
# Base figures
# ---------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out.before.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $out.before.spef
}
timing_figures base

proc find_inst {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] cells match $pattern"
    }
    return [lindex $found 0]
}

set read_register [find_inst {^u_registers\.response_rdata\\?\[5\\?\]}]
set old_data      [[$read_register findITerm D] getNet]

proc report_endpoint {stage register} {
    set pin [get_pins [$register getName]/D]
    foreach corner $::env(CORNERS) {
        puts [format "eco: %s %s %s/D setup %.1f ps, hold %.1f ps" $stage $corner [$register getName] \
                  [get_property [lindex [find_timing_paths -to $pin -path_delay max -corner $corner] 0] slack] \
                  [get_property [lindex [find_timing_paths -to $pin -path_delay min -corner $corner] 0] slack]]
    }
}
report_endpoint base $read_register

# ---------------------------------------------------------------------------
# Island
# ---------------------------------------------------------------------------
# The island whose flop lies nearest the read-data register
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set target [centre $read_register]
set best   {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(.+)_flop0$} [$inst getName] -> island]} continue
    set length [distance [centre $inst] $target]
    if {$best eq {} || $length < [lindex $best 1]} { set best [list $island $length] }
}
lassign $best island length
puts [format "eco: island %s, %.1f um from %s" $island [expr {$length / double($dbu)}] [$read_register getName]]

proc spare {kind} {
    global island
    set inst [[ord::get_db_block] findInst spare_${island}_$kind]
    if {$inst eq "NULL"} { error "eco: no spare $kind in island $island" }
    return $inst
}

set flop      [spare flop0]
set decode    [spare nor2_0]
set keep      [spare oai21_0]
set next_low  [spare nand2_0]
set next      [spare inv_0]
set flag_gate [spare inv_1]
set read_gate [spare ao21_0]

# ---------------------------------------------------------------------------
# Existing nets
# ---------------------------------------------------------------------------
# Each function is taken from the net of the right polarity with the fewest
# inputs to its cone, which keeps the new paths short, and of those from the
# net whose pins and the island span the least, so that its new route stays
# local and low.
proc net_named {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
    if {$net eq "NULL"} { error "eco: no net $name" }
    return $net
}

proc nearest_net {function polarity} {
    global eco_nets target
    set best {}
    foreach entry $eco_nets($function) {
        lassign $entry name found_polarity driver support
        if {$found_polarity != $polarity} continue
        set net [net_named $name]
        lassign $target x_min y_min
        lassign $target x_max y_max
        foreach iterm [$net getITerms] {
            lassign [centre [$iterm getInst]] x y
            set x_min [expr {min($x_min, $x)}]
            set x_max [expr {max($x_max, $x)}]
            set y_min [expr {min($y_min, $y)}]
            set y_max [expr {max($y_max, $y)}]
        }
        set rank [list $support [expr {$x_max - $x_min + $y_max - $y_min}]]
        if {$best eq {} || [lindex $rank 0] < [lindex $best 1 0]
            || ([lindex $rank 0] == [lindex $best 1 0] && [lindex $rank 1] < [lindex $best 1 1])} {
            set best [list $net $rank]
        }
    }
    if {$best eq {}} { error "eco: no net computes $function at polarity $polarity" }
    puts [format "eco: %s%s from net %s, %.1f um across with the island" [expr {$polarity ? "" : "~"}] $function \
              [[lindex $best 0] getName] [expr {[lindex $best 1 1] / double([[ord::get_db_block] getDefUnits])}]]
    return [lindex $best 0]
}

set not_check    [nearest_net check 0]
set not_read     [nearest_net status_read_select 0]
set not_halt     [nearest_net halt 0]
set not_reset    [nearest_net reset 0]
set not_flag     [[$flop findITerm QN] getNet]

# ---------------------------------------------------------------------------
# Connections
# ---------------------------------------------------------------------------
set touched [list $not_check $not_read $not_halt $not_reset $not_flag $old_data]

proc attach {inst pin net} {
    global touched
    set iterm [$inst findITerm $pin]
    set previous [$iterm getNet]
    if {$previous ne "NULL"} {
        $previous setDoNotTouch 0
        $iterm disconnect
        if {$previous ni $touched} { lappend touched $previous }
    }
    $iterm connect $net
}

proc new_net {name} {
    global touched
    set net [odb::dbNet_create [ord::get_db_block] $name]
    lappend touched $net
    return $net
}

set gates [list $decode $keep $next_low $next $flag_gate $read_gate]
foreach inst $gates {
    $inst setDoNotTouch 0
}

set served     [new_net eco_halt_seen_served]
set kept       [new_net eco_halt_seen_kept]
set next_net_n [new_net eco_halt_seen_next_n]
set next_net   [new_net eco_halt_seen_next]
set flag       [new_net eco_halt_seen]
set read_data  [new_net eco_halt_seen_read]

attach $decode     A  $not_check
attach $decode     B  $not_read
attach $decode     Y  $served
attach $keep       A1 $not_flag
attach $keep       A2 $served
attach $keep       B  $not_halt
attach $keep       Y  $kept
attach $next_low   A  $not_reset
attach $next_low   B  $kept
attach $next_low   Y  $next_net_n
attach $next       A  $next_net_n
attach $next       Y  $next_net
attach $flop       D  $next_net
attach $flag_gate  A  $not_flag
attach $flag_gate  Y  $flag
attach $read_gate  A1 $served
attach $read_gate  A2 $flag
attach $read_gate  B  $old_data
attach $read_gate  Y  $read_data
attach $read_register D $read_data

foreach inst $gates {
    $inst setDoNotTouch 1
}

# ---------------------------------------------------------------------------
# Routes
# ---------------------------------------------------------------------------
# Only the touched nets lose their wires. Global routing redoes them
# against the usage of all others, and the detailed router connects them.
global_route -start_incremental
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
global_connect

detailed_route \
    -output_drc           ${out}_drc.rpt \
    -bottom_routing_layer $::env(ENGINE_MIN_ROUTING_LAYER) \
    -top_routing_layer    $::env(ENGINE_MAX_ROUTING_LAYER) \
    -verbose 1

set markers 0
if {[file exists ${out}_drc.rpt]} {
    set channel [open ${out}_drc.rpt]
    set markers [llength [lsearch -all [split [read $channel] \n] {*violation type*}]]
    close $channel
}
puts "routed: $markers violations left by the router after the ECO, [llength $touched] nets touched"
foreach net $touched {
    puts "eco: net [$net getName]"
}

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
write_db      $out.odb
write_def     $out.def
write_verilog -remove_cells [concat $::env(ENGINE_TAP_CELL) $::env(ENGINE_FILL_CELLS)] $out.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $out.spef
}
timing_figures eco
clock_figures eco
report_endpoint eco $read_register
set flop_pin [get_pins [$flop getName]/D]
foreach corner $::env(CORNERS) {
    puts [format "eco: eco %s %s/D setup %.1f ps, hold %.1f ps" $corner [$flop getName] \
              [get_property [lindex [find_timing_paths -to $flop_pin -path_delay max -corner $corner] 0] slack] \
              [get_property [lindex [find_timing_paths -to $flop_pin -path_delay min -corner $corner] 0] slack]]
}
report_checks -path_delay max -through [get_nets [$read_data getName]] -digits 1 > $out.timing.rpt
report_checks -path_delay max -to $flop_pin -digits 1 >> $out.timing.rpt
