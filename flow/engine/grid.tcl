# ---------------------------------------------------------------------------
# grid.tcl: engine supply grid from rails to bump mesh
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

lassign [inside_corner $block] corner_x corner_y

# ---------------------------------------------------------------------------
# Standard cell grid and bump mesh
# ---------------------------------------------------------------------------
# M8 and M9 carry VDD and VSS in pairs at half the bump pitch, VDD centred
# 4 um before and VSS 4 um after each bump row and column, so every 16 um
# bump pad covers one strap of its own net. An offset places a strap's
# centre. pdngen cuts all straps at the notch's obstructions.
set mesh_pitch  [expr {$::env(ENGINE_BUMP_PITCH) / 2}]
set mesh_offset [expr {$mesh_pitch - 4.0}]

define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER

add_pdn_stripe -layer M1 -width 0.018 -followpins
add_pdn_stripe -layer M2 -width 0.018 -followpins

# The south ports keep clear of the M5 straps by the same pitch and offset.
set m5_width   $::env(ENGINE_M5_STRAP_WIDTH)
set m5_spacing $::env(ENGINE_M5_STRAP_SPACING)
set m5_pitch   $::env(ENGINE_M5_STRAP_PITCH)
set m5_offset  $::env(ENGINE_M5_STRAP_OFFSET)

#                layer     width            spacing             pitch               offset
add_pdn_stripe -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch    -offset $m5_offset
add_pdn_stripe -layer M6 -width 0.288     -spacing 0.096       -pitch  5.40        -offset 0.513
add_pdn_stripe -layer M7 -width 0.544     -spacing 4.856       -pitch 10.80        -offset 2.000
add_pdn_stripe -layer M8 -width 1.600     -spacing 6.400       -pitch $mesh_pitch  -offset $mesh_offset
add_pdn_stripe -layer M9 -width 1.600     -spacing 6.400       -pitch $mesh_pitch  -offset $mesh_offset

# The SRAMs of the west spine and of the corner block sit between the VSS
# bumps, and with denser M8 at the inside corner alone VSS dropped up to
# 1.9% there. A second set of M8 pairs, 12 um after the first, runs over
# the whole L.
add_pdn_stripe -layer M8 -width 1.600 -spacing 2.400 -pitch $mesh_pitch -offset [expr {$mesh_offset + 12.0}]

# The inside corner draws the hottest tiles' current from bumps on one side
# only. A second set of M9 pairs halves the pitch for 80 um on either side
# of it. One more pair stands over the west spine's SRAMs, its VSS strap
# under the first bump column's pads, which feed it (bumps.tcl).
set dense_reach 80.0
set dense_pairs [expr {int(2 * $dense_reach / $mesh_pitch)}]
set dense_x [expr {floor(($corner_x - $dense_reach) / $mesh_pitch) * $mesh_pitch + $mesh_offset + 12.0}]
add_pdn_stripe -layer M9 -width 1.600 -spacing 2.400 -pitch $mesh_pitch -offset $dense_x -number_of_straps $dense_pairs
add_pdn_stripe -layer M9 -width 1.600 -spacing [expr {$::env(ENGINE_SPINE_PAIR_STEP) - 1.600}] -pitch $mesh_pitch \
               -offset $::env(ENGINE_SPINE_PAIR_X) -number_of_straps 1

# Via cut pitches keep the deck's V6 and V8 spacing.
add_pdn_connect -layers {M1 M2}
add_pdn_connect -layers {M2 M5}
add_pdn_connect -layers {M5 M6}
add_pdn_connect -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -layers {M7 M8}
add_pdn_connect -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# Tiles
# ---------------------------------------------------------------------------
# The tile's grid ends in straps on its supply pin layer; the mesh's M8
# straps cross them.
define_pdn_grid -name tiles -macro -cells nfa_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers [list $::env(ENGINE_TILE_SUPPLY_LAYER) M8]

# ---------------------------------------------------------------------------
# Class SRAMs
# ---------------------------------------------------------------------------
# The SRAM's supply pins are M4 bars across its width. M5 straps over the
# macro pick them up and meet the core grid's M6.
define_pdn_grid -name srams -macro -cells fakeram7_256x32 -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe  -grid srams -layer M5 -width 0.120 -spacing 0.480 -pitch 1.80 -offset 0.600
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen -failed_via_report $::env(STAGE_OUT).failed_vias.rpt

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
check_power_grid -net VDD
check_power_grid -net VSS
puts [format "grid: pairs every %.1f um on M8 and %.1f um on M9, every %.1f um for %.0f um round (%.2f, %.2f)" \
          [expr {$mesh_pitch / 2}] $mesh_pitch [expr {$mesh_pitch / 2}] $dense_reach $corner_x $corner_y]

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
write_db  $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
