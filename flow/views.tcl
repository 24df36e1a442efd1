source $::env(SCRIPTS_DIR)/load.tcl

# one corner a session: with both loaded the fast model would take the slow clock-to-output
set view_corner [lindex $::env(CORNERS) 0]
set name $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)

# a driver on the clock port would be counted into every arc of the model, so the
# drivers are kept apart and set again only to measure the clock arrival; the flow
# wrote them with the slow corner's library, which the fast session doesn't have
set source [open $::env(RESULTS_DIR)/6_final.sdc]
set constraints [open $::env(OBJECTS_DIR)/views_$view_corner.sdc w]
set drivers [open $::env(OBJECTS_DIR)/views_drivers_$view_corner.sdc w]
foreach line [split [read $source] \n] {
  if { [string match set_driving_cell* $line] } {
    puts $drivers [regsub { -library \S+} $line ""]
  } else {
    puts $constraints $line
  }
}
close $source
close $constraints
close $drivers

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(OBJECTS_DIR)/views_$view_corner.sdc

# parasitics of this corner
define_process_corner -ext_model_index 0 $view_corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/${name}_$view_corner.spef
read_spef $views/${name}_$view_corner.spef
set_propagated_clock [all_clocks]

# the model carries the tree's own latency, none from outside
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $view_corner -library_name ${name}_$view_corner $views/${name}_$view_corner.lib

# mean clock arrival at the rising-edge registers, which the integration constraints
# add to the port budgets; macros and clock gates are no sinks of the tree
source $::env(OBJECTS_DIR)/views_drivers_$view_corner.sdc
set arrivals [open $views/${name}_$view_corner.arrival w]
foreach clock [all_clocks] {
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if { [get_property $cell is_macro] } {
      continue
    }
    set gate 0
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      if { [sta::is_clock $out] } {
        set gate 1
      }
    }
    if { $gate } {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set total [expr { $total + ($early + $late) / 2.0 }]
    incr count
  }
  if { $count == 0 } {
    error "views: no register of [get_name $clock] to measure"
  }
  puts $arrivals [format "%s %.1f %d" [get_name $clock] [expr { $total / $count }] $count]
}
close $arrivals

# abstract, and the netlist with supplies, once; fillers hold no devices
# the abstract obstructs each layer over the whole die, and is cut open at the pins afterwards
if { $view_corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(OBJECTS_DIR)/${name}_bloated.lef
  set fillers {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if { [$master getType] == "CORE_SPACER" } {
        lappend fillers [$master getName]
      }
    }
  }
  write_verilog -include_pwr_gnd -remove_cells $fillers $views/$name.v
}
