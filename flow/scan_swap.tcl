# ---------------------------------------------------------------------------
# scan_swap.tcl: every DFFHQN swapped to its SDFH scan flop
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl

set block       [ord::get_db_block]
set scan_enable [$block findNet $::env(SCAN_ENABLE)]

# ---------------------------------------------------------------------------
# Swap
# ---------------------------------------------------------------------------
# swapMaster refuses a master with more pins, so each DFFHQN is made again
# as SDFH of the same drive and flavour under its own name and in its
# region, if it has one. SDFH stores the complement of D on QN as DFFHQN
# does, so the logic keeps its polarity. SI stays open until the chains are
# stitched by placement.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} continue

    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        error "scan: $master_name has no scan flop of its drive"
    }

    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set name  [$inst getName]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    if {$group ne "NULL"} {
        $group addInst $scan_flop
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

# A flop of any other kind would have no place in a chain.
set left_over {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    if {[regexp {^(SDFH|ICG)} [$master getName]]} continue
    lappend left_over [$inst getName]
}
if {[llength $left_over]} {
    error "scan: [llength $left_over] flops without a scan flop, such as [lrange $left_over 0 4]"
}
puts "scan: $swapped flops swapped to SDFH"

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
write_db  $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
