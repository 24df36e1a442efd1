# clock arrivals at register pins, midway between early and late, by scene

proc arrival_at { pin scene } {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if { [regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    return [expr { ($early + $late) / 2 }]
  }
  return ""
}

proc scene_names { } {
  return $::env(CORNERS)
}

# the register files, as timing objects
proc macro_cells { } {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] == "BLOCK" } {
      lappend cells [get_cells [$inst getName]]
    }
  }
  return $cells
}

proc is_macro_pin { pin } {
  set name [get_full_name [get_property $pin instance]]
  set inst [[ord::get_db_block] findInst [string map {\\ {}} $name]]
  return [expr { $inst != "NULL" && [[$inst getMaster] getType] == "BLOCK" }]
}

# the clock pin of the register that a path starts from
proc start_clock_pin { path } {
  set start [get_property $path startpoint]
  if { [get_property $start is_port] } {
    return ""
  }
  return [get_pins -of_objects [get_property $start instance] -filter "name == CLK"]
}

# register clock pins of clk, macros and clock gates apart
proc register_clock_pins { } {
  set pins {}
  foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
    if { [is_macro_pin $pin] } {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

proc mean_arrival { pins scene } {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set time [arrival_at $pin $scene]
    if { $time != "" } {
      set sum [expr { $sum + $time }]
      incr count
    }
  }
  return [expr { $count ? $sum / $count : 0.0 }]
}

# registers next to the west and east ports, from the paths that start or end there
proc port_register_pins { } {
  set names {}
  set inputs [get_ports {llr_valid llr_data[*] llr_last llr_stream[*] llr_desc[*] out_ready}]
  set outputs [get_ports {llr_ready out_valid out_data[*] out_stream[*] out_last out_error}]
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    set inst [get_property [get_property $path endpoint] instance]
    lappend names [get_full_name [get_pins -of_objects $inst -filter "name == CLK"]]
  }
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    set pin [start_clock_pin $path]
    if { $pin != "" } {
      lappend names [get_full_name $pin]
    }
  }
  return [lsort -unique $names]
}

proc clock_summary { out } {
  set registers [register_clock_pins]
  set ports [port_register_pins]
  set macros {}
  foreach inst [macro_cells] {
    lappend macros [get_pins -of_objects $inst -filter "name == rclk"]
  }
  foreach scene [scene_names] {
    set mean [mean_arrival $registers $scene]
    set worst 0.0
    set worst_pin ""
    foreach name $ports {
      set time [arrival_at [get_pins $name] $scene]
      if { $time != "" && abs($time - $mean) > $worst } {
        set worst [expr { abs($time - $mean) }]
        set worst_pin $name
      }
    }
    set lead {}
    foreach pin $macros {
      set time [arrival_at $pin $scene]
      if { $time != "" } {
        lappend lead [expr { $mean - $time }]
      }
    }
    puts $out [format "%s: mean clock arrival %.1f ps over %d registers; port registers (%d) within %.1f ps (%s)" \
      $scene $mean [llength $registers] [llength $ports] $worst $worst_pin]
    if { [llength $lead] } {
      puts $out [format "%s: register files lead the registers by %.1f to %.1f ps" $scene \
        [tcl::mathfunc::min {*}$lead] [tcl::mathfunc::max {*}$lead]]
    }
  }
}

proc timing_summary { out label } {
  foreach scene [scene_names] {
    set setup [sta::worst_slack_scene [sta::find_scene $scene] max]
    set hold [sta::worst_slack_scene [sta::find_scene $scene] min]
    set tns [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] max]
    puts $out [format "%s, %s: setup WNS %.1f ps, TNS %.2f ns, hold WNS %.1f ps" $label $scene \
      [expr { 1e12 * $setup }] [expr { 1e9 * $tns }] [expr { 1e12 * $hold }]]
  }
}
