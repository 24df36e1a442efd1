source $::env(LAYOUT_SCRIPTS)/plan.tcl
source $::env(LAYOUT_SCRIPTS)/clock_report.tcl

set block [ord::get_db_block]
set slow [lindex $::env(CORNERS) 0]
set lead $::env(MACRO_CLOCK_LEAD)
set summary [open $::env(REPORTS_DIR)/4_cts_summary.txt w]
estimate_parasitics -placement

# nets of the clk tree ahead of the clock gates, with the polarity they carry
proc tree_nets { } {
  set found {}
  set queue [list [list [[[ord::get_db_block] findBTerm clk] getNet] 0]]
  while { [llength $queue] } {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    lappend found $entry
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if { [regexp {^(BUF|INV|CKINV)} $master] } {
        set output [[$iterm getInst] findITerm Y]
        if { [$output getNet] != "NULL" } {
          set flip [expr { [string match *INV* $master] ? !$inverted : $inverted }]
          lappend queue [list [$output getNet] $flip]
        }
      }
    }
  }
  return $found
}

proc driver_pin { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return ""
}

# timing names escape brackets, database names may not
proc db_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    set inst [[ord::get_db_block] findInst [string map {\\ {}} $name]]
  }
  return $inst
}

proc pin_centre { name } {
  set cut [string last / $name]
  set inst [db_inst [string range $name 0 [expr { $cut - 1 }]]]
  set iterm [$inst findITerm [string range $name [expr { $cut + 1 }] end]]
  set box [$iterm getBBox]
  return [list [to_um [expr { ([$box xMin] + [$box xMax]) / 2 }]] [to_um [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

# candidate branches: upright tree nets driven by a tree cell, with their driver's arrival
set branches {}
foreach entry [tree_nets] {
  lassign $entry net inverted
  set driver [driver_pin $net]
  if { $inverted || $driver == "" } {
    continue
  }
  set time [arrival_at [get_pins $driver] $slow]
  if { $time == "" } {
    continue
  }
  lappend branches [list [$net getName] $time {*}[pin_centre $driver]]
}
utl::info FLW 951 "[llength $branches] branches of the clk tree to hang the register files on"

# each port gate is sized up to a gate that drives the 25 fF pin alone within the slew limit
# (ICGx1 gives about 330 ps at SS) and goes beside the port's clock pin; it is first fed
# from the nearest branch
set gate_master [[ord::get_db] findMaster $::env(MACRO_GATE_CELL)]
set hung {}
foreach entry $::macro_gate_clock_pins {
  lassign $entry name port gate
  set pin [get_pins $name/$port]
  lassign [pin_centre [get_full_name $pin]] pin_x pin_y
  set box [[db_inst $name] getBBox]
  set side [expr { abs($pin_x - [to_um [$box xMin]]) < abs($pin_x - [to_um [$box xMax]]) ? -1 : 1 }]
  set x [expr { $pin_x + $side * ($::env(MACRO_HALO) + 1.0) }]
  set gate_inst [db_inst $gate]
  $gate_inst swapMaster $gate_master
  $gate_inst setLocation [to_dbu $x] [to_dbu $pin_y]
  $gate_inst setPlacementStatus PLACED
  set near {}
  foreach branch $branches {
    lassign $branch net time bx by
    set distance [expr { abs($bx - $x) + abs($by - $pin_y) }]
    if { $distance <= 80.0 } {
      lappend near [list $distance $net $time]
    }
  }
  set near [lsort -real -index 0 $near]
  connect_pin [lindex $near 0 1] [get_pins $gate/CLK]
  lappend hung [list $name $port $gate $near]
}
estimate_parasitics -placement

# then from the branch that puts the port's clock pin the lead ahead of the registers that
# drive its inputs, tried on the few whose arrival comes nearest; the gate's delay counts in
# the pin's arrival
set results {}
foreach entry $hung {
  lassign $entry name port gate near
  set prefix [string index $port 0]
  set times {}
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input && name =~ ${prefix}* && name != $port"]
  foreach path [find_timing_paths -to $inputs -path_delay min -group_path_count 1000 -endpoint_path_count 1] {
    set start [start_clock_pin $path]
    if { $start == "" } {
      continue
    }
    set time [arrival_at $start $slow]
    if { $time != "" } {
      lappend times $time
    }
  }
  set feeders [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  set target [expr { $feeders - $lead }]

  set clock [get_pins $name/$port]
  set input [get_pins $gate/CLK]
  set extra [expr { [arrival_at $clock $slow] - [lindex $near 0 2] }]
  set ranked [lsort -real -index 0 [lmap branch $near { list [expr { abs([lindex $branch 2] + $extra - $target) }] [lindex $branch 1] }]]
  set best ""
  foreach candidate [lrange $ranked 0 3] {
    set net [lindex $candidate 1]
    disconnect_pin [get_full_name [get_nets -of_objects $input]] $input
    connect_pin $net $input
    estimate_parasitics -placement
    set miss [expr { abs([arrival_at $clock $slow] - $target) }]
    if { $best == "" || $miss < [lindex $best 0] } {
      set best [list $miss $net]
    }
  }
  disconnect_pin [get_full_name [get_nets -of_objects $input]] $input
  connect_pin [lindex $best 1] $input
  lappend results [list $name $port $feeders]
}

estimate_parasitics -placement
foreach entry $results {
  lassign $entry name port feeders
  puts $summary [format "register file %s %s: clock pin at %.1f ps, registers that feed it at %.1f ps" \
    $name $port [arrival_at [get_pins $name/$port] $slow] $feeders]
}

# each spare flop on the nearest leaf of its clock's tree that drives registers ungated
proc leaf_nets { port } {
  set leaves {}
  set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while { [llength $queue] } {
    set queue [lassign $queue net]
    set registers 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(BUF|CKBUF)} $master] } {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif { [string match SDF* $master] && [[$iterm getMTerm] getName] == "CLK" } {
        incr registers
      }
    }
    set driver [driver_of $net]
    if { $registers && $driver != "NULL" && ![is_port $driver] } {
      set box [[$driver getInst] getBBox]
      lappend leaves [list $net [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
  }
  return $leaves
}

set hung_spares 0
set leaf_cache {}
foreach entry $::spare_clock_pins {
  lassign $entry name port
  if { ![dict exists $leaf_cache $port] } {
    dict set leaf_cache $port [leaf_nets $port]
  }
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set best ""
  foreach leaf [dict get $leaf_cache $port] {
    lassign $leaf net leaf_x leaf_y
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $best == "" || $distance < [lindex $best 0] } {
      set best [list $distance $net]
    }
  }
  if { $best == "" } {
    utl::error FLW 956 "no leaf of the $port tree for $name"
  }
  [$inst findITerm CLK] connect [lindex $best 1]
  incr hung_spares
}
utl::info FLW 957 "$hung_spares spare flops hung on the nearest leaf of their clock"
estimate_parasitics -placement

source $::env(GRADE_SCRIPTS)/scan_reorder.tcl
estimate_parasitics -placement

# nothing later may size or move the spares
set held 0
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    $inst setDoNotTouch 1
    incr held
  }
}
utl::info FLW 955 "$held spare cells held"

# port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
timing_summary $summary "tree"
clock_summary $summary

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
timing_summary $summary "repaired"
clock_summary $summary
close $summary
