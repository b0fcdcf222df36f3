# Picture of a layout from its DEF

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
if {[info exists ::env(MACRO_LEFS)]} {
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
}
read_def $::env(DEF)

# Cells and the straps of the grid, without the rails under the cells
set width 1200
if {[info exists ::env(WIDTH)]} {
  set width $::env(WIDTH)
}
save_image -width $width \
  -display_option {Layers/Metal1 false} \
  -display_option {Layers/Via1 false} \
  $::env(IMAGE)
