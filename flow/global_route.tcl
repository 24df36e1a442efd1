source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(LAYOUT_SCRIPTS)/plan.tcl

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set summary [open $reports/3_6_global_route.txt w]

proc note { text } {
  upvar summary summary
  puts $summary $text
  puts $text
}

# the unit of a cell: its first two levels of hierarchy
proc unit_of { name } {
  set parts [split [regsub -all {\[[0-9]+\]} $name {}] .]
  if { [llength $parts] < 2 } {
    return (top)
  }
  return [join [lrange $parts 0 [expr { min(1, [llength $parts] - 2) }]] .]
}

# paths from the scan ports are left to the shift mode, and listed apart
proc from_scan { path } {
  return [string match scan_* [get_full_name [get_property $path startpoint]]]
}

proc worst_paths { count } {
  upvar summary summary
  set paths [find_timing_paths -corner slow -path_delay max -group_path_count 50000 \
    -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
  set listed 0
  set total 0.0
  set failing 0
  set scan_failing 0
  set scan_worst 0.0
  foreach path $paths {
    if { [from_scan $path] } {
      incr scan_failing
      set scan_worst [expr { min($scan_worst, [get_property $path slack]) }]
      continue
    }
    incr failing
    set total [expr { $total + [get_property $path slack] }]
    if { $listed >= $count } {
      continue
    }
    incr listed
    set units {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin is_port] } {
        continue
      }
      set name [get_full_name [get_property $pin instance]]
      # repair buffers carry no hierarchy
      if { [string first . $name] < 0 } {
        continue
      }
      set unit [unit_of $name]
      if { [lindex $units end] != $unit } {
        lappend units $unit
      }
    }
    note [format "%8.1f ps  %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    note "          [join $units { > }]"
  }
  note [format "functional endpoints failing: %d, TNS %.2f ns; scan-port endpoints failing: %d, worst %.1f ps" \
    $failing [expr { $total / 1000.0 }] $scan_failing $scan_worst]
}

proc timing_summary { label } {
  upvar summary summary
  set scene [sta::find_scene slow]
  note [format "%s: setup WNS %.1f ps, TNS %.2f ns at the slow corner" $label \
    [expr { 1e12 * [sta::worst_slack_scene $scene max] }] \
    [expr { 1e9 * [sta::total_negative_slack_scene_cmd $scene max] }]]
}

# timing of the placement, then with the router's wires
estimate_parasitics -placement
timing_summary "placement"
note "worst paths at placement, slow corner:"
worst_paths 10

source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $reports/3_6_congestion.rpt -allow_congestion -verbose

estimate_parasitics -global_routing
timing_summary "global route"
note "worst paths after global route, slow corner:"
worst_paths 10

# local density of the lane pool: bins over the box that holds most of its cells
set lane_cells {}
foreach inst [$block getInsts] {
  if { [string match $::env(LANE_CELLS) [$inst getName]] } {
    lappend lane_cells $inst
  }
}
set xs {}
set ys {}
set lane_area 0.0
foreach inst $lane_cells {
  set box [$inst getBBox]
  lappend xs [to_um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  lappend ys [to_um [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  set lane_area [expr { $lane_area + [to_um [$box getDX]] * [to_um [$box getDY]] }]
}
if { [llength $lane_cells] > 0 } {
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set last [expr { [llength $xs] - 1 }]
  set x_low [lindex $xs [expr { int(0.05 * $last) }]]
  set x_high [lindex $xs [expr { int(0.95 * $last) }]]
  set y_low [lindex $ys [expr { int(0.05 * $last) }]]
  set y_high [lindex $ys [expr { int(0.95 * $last) }]]

  set step 10.0
  set columns [expr { max(1, int(ceil(($x_high - $x_low) / $step))) }]
  set rows [expr { max(1, int(ceil(($y_high - $y_low) / $step))) }]
  array set used {}
  array set room {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] == "BLOCK" } {
      continue
    }
    set box [$inst getBBox]
    set x [to_um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
    set y [to_um [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    if { $x < $x_low || $x >= $x_high || $y < $y_low || $y >= $y_high } {
      continue
    }
    set key [expr { int(($x - $x_low) / $step) }],[expr { int(($y - $y_low) / $step) }]
    set used($key) [expr { [info exists used($key)] ? $used($key) : 0.0 }]
    set used($key) [expr { $used($key) + [to_um [$box getDX]] * [to_um [$box getDY]] }]
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [to_um [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    if { $y < $y_low || $y >= $y_high } {
      continue
    }
    set height [to_um [$box getDY]]
    set row_low [to_um [$box xMin]]
    set row_high [to_um [$box xMax]]
    for { set column 0 } { $column < $columns } { incr column } {
      set bin_low [expr { $x_low + $column * $step }]
      set bin_high [expr { min($bin_low + $step, $x_high) }]
      set overlap [expr { min($bin_high, $row_high) - max($bin_low, $row_low) }]
      if { $overlap > 0 } {
        set key $column,[expr { int(($y - $y_low) / $step) }]
        set room($key) [expr { [info exists room($key)] ? $room($key) : 0.0 }]
        set room($key) [expr { $room($key) + $overlap * $height }]
      }
    }
  }
  set peak 0.0
  set total_used 0.0
  set total_room 0.0
  set crowded 0
  foreach key [array names room] {
    set filled [expr { [info exists used($key)] ? $used($key) : 0.0 }]
    set total_used [expr { $total_used + $filled }]
    set total_room [expr { $total_room + $room($key) }]
    if { $room($key) > 0.25 * $step * $step } {
      set density [expr { $filled / $room($key) }]
      set peak [expr { max($peak, $density) }]
      if { $density > 0.8 } {
        incr crowded
      }
    }
  }
  note [format "lane pool: %d cells, %.0f um2, 90%% of them within x %.1f-%.1f y %.1f-%.1f um" \
    [llength $lane_cells] $lane_area $x_low $x_high $y_low $y_high]
  note [format "lane pool box: density %.2f of the row area, peak %.2f in %.0f um bins, %d bins over 0.80" \
    [expr { $total_used / $total_room }] $peak $step $crowded]
}

close $summary
orfs_write_db $::env(RESULTS_DIR)/3_6_global_route.odb
write_def $::env(RESULTS_DIR)/3_6_global_route.def
