read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# macros, pins, the clock nets and the M2 and M3 wires, which show where the cells are
set options {}
foreach layer {M1 M4 M5 M6 M7 M8 M9} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(PICTURE)
