# drive and lead of every register-file clock pin of the routed grade, at each corner
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(LAYOUT_SCRIPTS)/clock_report.tcl
source $::env(LAYOUT_SCRIPTS)/plan.tcl
load_design 6_final.odb 6_final.sdc
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

proc pin_slew { pin corner } {
  with_output_to_variable text { report_slews -corner $corner $pin }
  set worst 0.0
  foreach value [regexp -all -inline {[0-9]+\.[0-9]+} [lindex [split [string trim $text] "\n"] end]] {
    set worst [expr { max($worst, $value) }]
  }
  return $worst
}

set report [open $::env(GATE_REPORT) w]
puts $report [join {macro pin gate_cell gate_distance_um slew_ss_ps slew_ff_ps lead_ss_ps lead_ff_ps} "\t"]
set rows 0
foreach inst [macro_cells] {
  set name [get_full_name $inst]
  foreach port {rclk wclk} {
    set pin [get_pins $name/$port]
    set gate [get_property [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0] instance]
    set cell [get_property $gate ref_name]
    set gate_box [[[ord::get_db_block] findInst [string map {\\ {}} [get_full_name $gate]]] getBBox]
    set pin_box [[[[ord::get_db_block] findInst [string map {\\ {}} $name]] findITerm $port] getBBox]
    set distance [to_um [expr { abs([$gate_box xMin] - [$pin_box xMin]) + abs([$gate_box yMin] - [$pin_box yMin]) }]]

    # mean clock arrival of the registers that launch into the port's inputs
    set prefix [string index $port 0]
    set inputs [get_pins -of_objects $inst -filter "direction == input && name =~ ${prefix}* && name != $port"]
    set leads {}
    foreach corner $::env(CORNERS) {
      set times {}
      foreach path [find_timing_paths -to $inputs -path_delay min -group_path_count 1000 -endpoint_path_count 1] {
        set start [start_clock_pin $path]
        if { $start != "" } {
          set time [arrival_at $start $corner]
          if { $time != "" } {
            lappend times $time
          }
        }
      }
      set feeders [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
      lappend leads [format %.1f [expr { $feeders - [arrival_at $pin $corner] }]]
    }
    set slews [lmap corner $::env(CORNERS) { format %.1f [pin_slew $pin $corner] }]
    puts $report [join [list $name $port $cell [format %.1f $distance] {*}$slews {*}$leads] "\t"]
    incr rows
  }
}
close $report
utl::info FLW 970 "$rows register-file clock pins reported"
