read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# only the wires of the change, over the register block's cells
set changed [split [string trim [read [open $::env(PICTURE_NETS)]]] \n]
foreach net [[ord::get_db_block] getNets] {
  if { [$net getName] ni $changed && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
set options {}
foreach layer {M5 M6 M7 M8 M9} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -area $::env(PICTURE_AREA) -width $::env(PICTURE_WIDTH) {*}$options \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(PICTURE)
