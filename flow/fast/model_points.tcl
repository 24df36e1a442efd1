# Timing of the routed block's outputs at given clock slews and output loads, for the extra
# load points of the 1.1 GHz grade's timing models (flow/fast/model_points.py).
#
# The session loads what the model's own session loaded: the final database, the corner's
# parasitics and the constraints of the mode without drivers, with the clocks propagated and
# no source latency. Derates are taken off, since the model's clock-to-output arcs hold plain
# delays. For each clock slew, every output gets the load of its next point at once and its
# arrival and slew, early and late, rise and fall, are written as one line:
#   POINT port slew total_load early_rise early_fall late_rise late_fall
#         early_rise_slew early_fall_slew late_rise_slew late_fall_slew
# The request (MODEL_POINTS_REQUEST) holds a line a port: name, the model's own capacitance of
# the pin, a comma list of clock slews and a comma list of total loads (ps and fF).

source $::env(SCRIPTS_DIR)/load.tcl

set view_corner [lindex $::env(CORNERS) 0]
set view_mode $::env(VIEWS_MODE)
set name $::env(DESIGN_NAME)

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(VIEWS_DIR)/${name}_$view_corner.spef
if { $view_mode != "func" } {
  set ::env(SIGNOFF_MODE) $view_mode
  set ::clock_tree_built 1
}
read_sdc $::env(OBJECTS_DIR)/views_${view_mode}_$view_corner.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
unset_timing_derate

set requests {}
set slews {}
set source [open $::env(MODEL_POINTS_REQUEST)]
foreach line [split [read $source] \n] {
  if { [llength $line] == 0 } {
    continue
  }
  if { [llength $line] != 4 } {
    error "model points: request line '$line' has not four words"
  }
  lassign $line port own port_slews loads
  if { [llength [get_ports -quiet $port]] != 1 } {
    error "model points: no port $port"
  }
  lappend requests [list $port $own [split $loads ,]]
  foreach slew [split $port_slews ,] {
    if { [lsearch -exact -real $slews $slew] < 0 } {
      lappend slews $slew
    }
  }
}
close $source
if { [llength $requests] == 0 } {
  error "model points: empty request"
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source_pin [get_property $clock sources] {
    lappend clock_ports $source_pin
  }
}

set most 0
foreach request $requests {
  set most [expr { max($most, [llength [lindex $request 2]]) }]
}

set out [open $::env(MODEL_POINTS_OUT) w]
foreach slew $slews {
  set_input_transition $slew $clock_ports
  for { set index 0 } { $index < $most } { incr index } {
    set measured {}
    foreach request $requests {
      lassign $request port own loads
      if { $index >= [llength $loads] } {
        continue
      }
      set total [lindex $loads $index]
      set external [expr { $total - $own }]
      if { $external < -0.001 } {
        error "model points: load $total of $port below its own $own"
      }
      set_load [expr { max($external, 0.0) }] [get_ports $port]
      lappend measured [list $port $total]
    }
    foreach item $measured {
      lassign $item port total
      set object [get_ports $port]
      set line "POINT $port $slew $total"
      foreach property {arrival_min_rise arrival_min_fall arrival_max_rise arrival_max_fall \
                        slew_min_rise slew_min_fall slew_max_rise slew_max_fall} {
        append line " [get_property $object $property]"
      }
      puts $out $line
    }
  }
}
puts $out "DONE"
close $out
