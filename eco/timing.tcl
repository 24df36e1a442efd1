# slack of every path through the spares of the metal-only change, one corner and mode a session
source $::env(SCRIPTS_DIR)/load.tcl
set eco_corner [lindex $::env(CORNERS) 0]
set eco_mode $::env(ECO_MODE)

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# the flow wrote its drivers with the slow corner's library, which the fast session doesn't have
set source [open $::env(RESULTS_DIR)/6_final.sdc]
set func_sdc $::env(OBJECTS_DIR)/eco_func_$eco_corner.sdc
set constraints [open $func_sdc w]
foreach line [split [read $source] \n] {
  if { [string match set_driving_cell* $line] } {
    set line [regsub { -library \S+} $line ""]
  }
  puts $constraints $line
}
close $source
close $constraints

set spef $::env(OBJECTS_DIR)/eco_$eco_corner.spef
if { $eco_mode == "func" } {
  read_sdc $func_sdc
  define_process_corner -ext_model_index 0 $eco_corner
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
} else {
  set ::env(SIGNOFF_MODE) $eco_mode
  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC)
}
read_spef $spef
set_propagated_clock [all_clocks]

# output pins of the spares that the patch drives
set patch [open $::env(ECO_PATCH)]
gets $patch
set pins {}
while { [gets $patch line] >= 0 } {
  lassign [split $line ,] inst pin
  if { [string match spare_* $inst] && $pin in {Y QN} } {
    lappend pins $inst/$pin
  }
}
close $patch

# pin slacks come in the user's unit (ps), the block's worst in seconds
proc ps { value { scale 1.0 } } {
  if { $value == "" || abs($value * $scale) > 1e20 } {
    return "none"
  }
  return [format %.1f [expr { $scale * $value }]]
}

set table [open $::env(ECO_TABLE) w]
puts $table "corner,mode,pin,setup_ps,hold_ps"
foreach name $pins {
  set pin [get_pins $name]
  puts $table "$eco_corner,$eco_mode,$name,[ps [get_property $pin slack_max]],[ps [get_property $pin slack_min]]"
}
close $table

set report [open $::env(ECO_REPORT) w]
puts $report "$eco_corner corner, $eco_mode mode: worst setup [ps [sta::worst_slack_cmd max] 1e12] ps,\
  worst hold [ps [sta::worst_slack_cmd min] 1e12] ps in the whole block"
close $report
report_checks -through [get_pins $pins] -path_delay max -fields {slew cap fanout} -digits 1 >> $::env(ECO_REPORT)
report_checks -through [get_pins $pins] -path_delay min -fields {slew cap fanout} -digits 1 >> $::env(ECO_REPORT)
