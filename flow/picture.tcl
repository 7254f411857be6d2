# ---------------------------------------------------------------------------
# picture.tcl: layout picture of a stage's DEF
# ---------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF_IN)

# Display controls to switch off, such as Nets/Power or Layers/M1.
set options {}
foreach control $::env(PICTURE_HIDE) {
    lappend options -display_option [list $control false]
}

# Microns per pixel
set resolution 0.25
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution {*}$options $::env(IMAGE_OUT)
