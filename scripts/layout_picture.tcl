read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(DEF_FILE)

# The supply grid would cover the cells, so it stays out of the picture.
set options {}
foreach control {Layers/M5 Layers/M6 Layers/V4 Layers/V5 Nets/Power Nets/Ground} {
    lappend options -display_option [list $control false]
}
# Microns a pixel, chosen per level so that the picture stays small.
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.25}]
save_image -resolution $resolution {*}$options [file normalize $::env(IMAGE)]
