source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source $::env(LAYOUT_SCRIPTS)/clock_report.tcl

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set summary [open $::env(REPORTS_DIR)/5_4_eco.txt w]

proc extract_routed { } {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
}

proc worst_slack { side } {
  set worst 1.0
  foreach scene [scene_names] {
    set worst [expr { min($worst, [sta::worst_slack_scene [sta::find_scene $scene] $side]) }]
  }
  return [expr { 1e12 * $worst }]
}

proc pin_location { pin } {
  set name [get_full_name $pin]
  set cut [string last / $name]
  set inst [[ord::get_db_block] findInst [string map {\\ {}} [string range $name 0 [expr { $cut - 1 }]]]]
  set box [[$inst findITerm [string range $name [expr { $cut + 1 }] end]] getBBox]
  set scale [expr { 2.0 * [[ord::get_db_block] getDbUnitsPerMicron] }]
  return [list [expr { ([$box xMin] + [$box xMax]) / $scale }] [expr { ([$box yMin] + [$box yMax]) / $scale }]]
}

# each signal net's pins, masters and places, to find the nets whose wires an edit spoilt
proc net_pins { } {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] != "SIGNAL" } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

extract_routed
timing_summary $summary "routed"
clock_summary $summary

set setup [worst_slack max]
set hold [worst_slack min]
if { $setup < $::env(ECO_SETUP_MARGIN) || $hold < $::env(ECO_HOLD_MARGIN) } {
  puts $summary [format "repair: setup %.1f ps and hold %.1f ps against margins of %s and %s ps" \
    $setup $hold $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)]
  remove_fillers
  set before [net_pins]
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  global_route -start_incremental
  if { $setup < $::env(ECO_SETUP_MARGIN) } {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
  }

  # hold: a delay buffer in front of each end under the margin, and again until it is met,
  # because the repair command also pads ends that already meet it
  set added 0
  for { set round 1 } { $round <= $::env(ECO_HOLD_ROUNDS) } { incr round } {
    set ends {}
    foreach path [find_timing_paths -path_delay min -slack_max [expr { $::env(ECO_HOLD_MARGIN) * 1e-12 / [sta::time_ui_sta 1] }] \
                    -group_path_count 10000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if { [get_property $pin is_port] } {
        continue
      }
      dict set ends [get_full_name $pin] $pin
    }
    if { [dict size $ends] == 0 } {
      break
    }
    dict for {name pin} $ends {
      set setup_path [find_timing_paths -path_delay max -to $pin -group_path_count 1]
      if { [llength $setup_path] && [get_property [lindex $setup_path 0] slack] * [sta::time_ui_sta 1] * 1e12 < $::env(ECO_SETUP_MARGIN) + 15 } {
        puts $summary "hold end $name left alone: its setup slack is under [expr { $::env(ECO_SETUP_MARGIN) + 15 }] ps"
        continue
      }
      insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins $pin -location [pin_location $pin] \
        -buffer_name hold_eco -net_name hold_eco
      incr added
    }
    puts $summary "hold round $round: [dict size $ends] ends under [set ::env(ECO_HOLD_MARGIN)] ps, $added buffers so far"
  }

  # only new and resized cells are legalized, the rest keep their places and wires
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $masters $name] && [dict get $masters $name] == [[$inst getMaster] getName] &&
         [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  set after [net_pins]
  set spoilt 0
  dict for {name pins} $after {
    if { [dict exists $before $name] && [dict get $before $name] != $pins } {
      set net [$block findNet $name]
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr spoilt
      }
    }
  }
  global_route -end_incremental
  puts $summary "repair: wires of $spoilt nets routed again"

  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  extract_routed
  timing_summary $summary "after the repair"
  clock_summary $summary
} else {
  puts $summary "no repair needed"
}
close $summary

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
