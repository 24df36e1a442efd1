source $::env(SCRIPTS_DIR)/load.tcl

# one corner a session: with both loaded the fast model would take the slow clock-to-output
set view_corner [lindex $::env(CORNERS) 0]
set view_mode $::env(VIEWS_MODE)
set name $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)

# the functional model is written from the flow's final constraints, the shift model from
# the shift constraints in their sign-off mode
if { $view_mode == "func" } {
  set source_sdc $::env(RESULTS_DIR)/6_final.sdc
  set model ${name}_$view_corner
} else {
  set source_sdc $::env(VIEWS_SDC)
  set model ${name}_${view_mode}_$view_corner
}

# a driver on the clock port would be counted into every arc of the model, so the
# drivers are kept apart and set again only to measure the clock arrival; the flow
# wrote them with the slow corner's library, which the fast session doesn't have.
# The derates are kept apart as well, to be set again after the reference register is picked.
set source [open $source_sdc]
set constraints [open $::env(OBJECTS_DIR)/views_${view_mode}_$view_corner.sdc w]
set drivers [open $::env(OBJECTS_DIR)/views_drivers_${view_mode}_$view_corner.sdc w]
set derates [open $::env(OBJECTS_DIR)/views_derates_${view_mode}_$view_corner.sdc w]
foreach line [split [read $source] \n] {
  if { [string match set_driving_cell* $line] } {
    puts $drivers [regsub { -library \S+} $line ""]
  } else {
    puts $constraints $line
    if { [string match set_timing_derate* $line] } {
      puts $derates $line
    }
  }
}
close $source
close $constraints
close $drivers
close $derates

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# parasitics of this corner, extracted once in the functional session
if { $view_mode == "func" } {
  read_sdc $::env(OBJECTS_DIR)/views_${view_mode}_$view_corner.sdc
  define_process_corner -ext_model_index 0 $view_corner
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $views/${name}_$view_corner.spef
  read_spef $views/${name}_$view_corner.spef
} else {
  read_spef $views/${name}_$view_corner.spef
  # scan_en is held only in the sign-off mode, and the port budgets look for the built tree
  set ::env(SIGNOFF_MODE) $view_mode
  set ::clock_tree_built 1
  read_sdc $::env(OBJECTS_DIR)/views_${view_mode}_$view_corner.sdc
}
set_propagated_clock [all_clocks]

# the model carries the tree's own latency, none from outside
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $view_corner -library_name $model $views/$model.lib

# the clock arrival and the abstract come from the functional session alone
if { $view_mode == "func" } {
  # mean clock arrival at the rising-edge registers; macros and clock gates are no sinks of the tree
  source $::env(OBJECTS_DIR)/views_drivers_${view_mode}_$view_corner.sdc
  set arrivals {}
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
    dict set arrivals [get_name $clock] [list [expr { $total / $count }] $count]
  }

  # early and late arrival at the register that the block's own constraints count their port
  # budgets from. Their SDC sets its derates after at_mean_arrival, so the register is picked
  # here without derates too, and its arrival is read with them.
  unset_timing_derate
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  set references {}
  foreach clock [dict keys $arrivals] {
    set words [at_mean_arrival $clock]
    if { ![dict exists $words -reference_pin] } {
      error "views: no reference register of $clock"
    }
    dict set references $clock [dict get $words -reference_pin]
  }
  source $::env(OBJECTS_DIR)/views_derates_${view_mode}_$view_corner.sdc

  set arrival_file [open $views/${name}_$view_corner.arrival w]
  dict for {clock measured} $arrivals {
    lassign $measured mean count
    set reference [dict get $references $clock]
    puts $arrival_file [format "%s %.1f %d %.1f %.1f %s" $clock $mean $count \
      [get_property $reference arrival_min_rise] [get_property $reference arrival_max_rise] [get_full_name $reference]]
  }
  close $arrival_file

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
}
