# failing setup paths of a stage by class, at the slow corner
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLASS_DB) $::env(CLASS_SDC)
if { [info exists ::env(CLASS_PROPAGATED)] && $::env(CLASS_PROPAGATED) } {
  set ::clock_tree_built 1
  read_sdc $::env(CONSTRAINTS_SDC)
  set_propagated_clock [all_clocks]
}
if { [info exists ::env(CLASS_SPEF)] } {
  read_spef -corner slow $::env(CLASS_SPEF)
} elseif { [llength [[ord::get_db_block] getNets]] && [grt::have_routes] } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

proc endpoint_name { path } {
  return [get_full_name [get_property $path endpoint]]
}

proc start_name { path } {
  return [get_full_name [get_property $path startpoint]]
}

proc node_of { name } {
  if { [regexp {^(.*\.u_acs)\.} $name -> node] } {
    return $node
  }
  return ""
}

proc class_of { start end } {
  if { [string match scan_* $start] } {
    return "scan ports (shift mode)"
  }
  if { [string first / $start] < 0 || [string first / $end] < 0 } {
    return "port paths"
  }
  if { [string match *u_macro* $start] || [string match *u_macro* $end] } {
    return "memory pins"
  }
  set start_node [node_of $start]
  set end_node [node_of $end]
  if { $start_node != "" && $start_node == $end_node } {
    return "ACS loop, within a node"
  }
  if { $start_node != "" && $end_node != "" } {
    return "ACS loop, between nodes"
  }
  if { $end_node != "" } {
    return "into the ACS nodes"
  }
  if { [string match *u_shift* $start] || [string match *u_shift* $end] } {
    return "shift network"
  }
  if { [string match *u_lanes* $end] } {
    return "update loop (lanes)"
  }
  return "other"
}

set paths [find_timing_paths -corner slow -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max $::env(CLASS_SLACK_PS) -sort_by_slack]
set count [dict create]
set worst [dict create]
set example [dict create]
foreach path $paths {
  set start [start_name $path]
  set end [endpoint_name $path]
  set class [class_of $start $end]
  set slack [get_property $path slack]
  dict incr count $class
  if { ![dict exists $worst $class] } {
    dict set worst $class $slack
    dict set example $class "$start -> $end"
  }
}
set out [open $::env(CLASS_REPORT) w]
file delete $::env(CLASS_REPORT).paths
puts $out [format "endpoints with setup slack under %s ps at the slow corner: %d" $::env(CLASS_SLACK_PS) [llength $paths]]
foreach class [lsort [dict keys $count]] {
  puts $out [format "%-28s %6d  worst %7.1f ps  %s" $class [dict get $count $class] [dict get $worst $class] \
    [dict get $example $class]]
}
close $out
puts [exec cat $::env(CLASS_REPORT)]

# the worst path of each class in full
foreach class [lsort [dict keys $example]] {
  lassign [split [dict get $example $class] " "] start arrow end
  set start_pin [get_pins -quiet $start]
  set from [expr { [llength $start_pin] ? $start_pin : [get_ports $start] }]
  set end_pin [get_pins -quiet $end]
  set to [expr { [llength $end_pin] ? $end_pin : [get_ports $end] }]
  report_checks -path_delay max -corner slow -from $from -to $to -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $::env(CLASS_REPORT).paths
}
