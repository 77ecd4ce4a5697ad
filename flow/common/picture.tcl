# Layout picture of a stage's DEF

read_lef $::env(FLOW_TECH_LEF)
foreach lef $::env(FLOW_CELL_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# Cells and banks, without the supply grid that would hide them
save_image -width [expr {[info exists ::env(FLOW_IMAGE_WIDTH)] ? $::env(FLOW_IMAGE_WIDTH) : 1200}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M5 false} -display_option {Layers/M6 false} \
  -display_option {Layers/V5 false} \
  $::env(FLOW_IMAGE)
