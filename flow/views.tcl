source $::env(SCRIPTS_DIR)/load.tcl

# one corner a session: with both loaded the fast model would take the slow clock-to-output
set view_corner [lindex $::env(CORNERS) 0]
set name $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)

# the drivers of the SDC would be counted into every arc of the model
set source [open $::env(RESULTS_DIR)/6_final.sdc]
set constraints [open $::env(OBJECTS_DIR)/views_$view_corner.sdc w]
foreach line [split [read $source] \n] {
  if { ![string match set_driving_cell* $line] } {
    puts $constraints $line
  }
}
close $source
close $constraints

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(OBJECTS_DIR)/views_$view_corner.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# the model carries the tree's own latency, none from outside
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $view_corner -library_name ${name}_$view_corner $views/${name}_$view_corner.lib

# the abstract once, with the slow model
if { $view_corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/$name.lef
}
