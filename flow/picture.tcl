foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(INPUT_DEF)

# Cells, macros, pins and signal wires; the supply grid would hide them.
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(OUTPUT_IMAGE)

# A small copy of the same view, for the README
if {[info exists ::env(SMALL_IMAGE)]} {
  save_image -width $::env(SMALL_IMAGE_WIDTH) {*}$options $::env(SMALL_IMAGE)
}
