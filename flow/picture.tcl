read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/5_1_grt.def

# cells, macros and pins, without the supply mesh over them
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE)
