# the changed layout from its DEF, as the database that the final report starts from
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_DEF)
write_db $::env(RESULTS_DIR)/6_1_fill.odb
