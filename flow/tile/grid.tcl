# ---------------------------------------------------------------------------
# grid.tcl: tile power grid, M1 rails to M7 pins
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------
set power  $::env(POWER_NET)
set ground $::env(GROUND_NET)

add_global_connection -net $power  -inst_pattern .* -pin_pattern "^$power\$"  -power
add_global_connection -net $ground -inst_pattern .* -pin_pattern "^$ground\$" -ground
global_connect
check_supply_pins

set_voltage_domain -name CORE -power $power -ground $ground

# ---------------------------------------------------------------------------
# Grid
# ---------------------------------------------------------------------------
# The top joins the tile on its M7 straps, which are the tile's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER)

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Straps
# M5 straps stand 2.7 um apart, half the platform's pitch. The drop lies
# mostly in the M1 and M2 rails between straps, under the clustered clock
# buffers, and at 5.4 um the tile's own drop came close to its 0.8 %.
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.700 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.160 -pitch 7.200 -offset 1.000

# Vias
# pdngen packs V6 cuts 34 nm apart where the rule deck asks for 45, so the
# M6 to M7 connection gets an explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.080 0.080}

pdngen

check_supplies

# ---------------------------------------------------------------------------
# Save
# ---------------------------------------------------------------------------
write_db  $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
