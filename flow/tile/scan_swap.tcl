# ---------------------------------------------------------------------------
# scan_swap.tcl: replace every DFFHQN by its SDFH scan twin
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl

set block       [ord::get_db_block]
set scan_enable [$block findNet $::env(SCAN_ENABLE)]

# ---------------------------------------------------------------------------
# Swap
# ---------------------------------------------------------------------------
# SDFH has SE and SI beside DFFHQN's pins, which swapMaster refuses, so each
# flop is made anew under its own name. QN stays the output: SDFH stores
# the complement of D like DFFHQN, and of SI while SE is high. SI is left
# open until the chains are stitched by placement.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} continue

    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        error "scan: no scan twin of $name"
    }

    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set instance_name [$inst getName]
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $instance_name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

# Any other flop would break a chain.
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
        lappend plain [$inst getName]
    }
}
if {[llength $plain]} {
    error "scan: flops without a scan twin: [lrange $plain 0 9]"
}
puts "scan: $swapped flops swapped to SDFH"

# ---------------------------------------------------------------------------
# Save
# ---------------------------------------------------------------------------
write_db  $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
