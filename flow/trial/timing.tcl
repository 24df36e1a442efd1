set top $::env(TRIAL_TOP)
set mode $::env(TRIAL_MODE)
set corner $::env(TRIAL_CORNER)
set out $::env(TRIAL_OUT)

# one corner a session, the cells of the SDC's drivers and derates first
foreach lib $::env(TRIAL_LIBS) {
  read_liberty $lib
}
read_liberty $::env(TRIAL_BLOCK_LIB)
foreach lef $::env(TRIAL_LEFS) {
  read_lef $lef
}
read_def $::env(TRIAL_DEF)
read_sdc $::env(TRIAL_SDC)
# the top has no clock tree: the wire from each clock port to the block counts
set_propagated_clock [all_clocks]

# parasitics of the top's wires
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/${top}_${mode}_$corner.spef
read_spef $out/${top}_${mode}_$corner.spef

report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins} -digits 1
report_checks -path_delay min -group_path_count 5 -fields {slew cap input_pins} -digits 1

# worst slack of each port group. The functional groups are timed in the functional mode, and
# every scan input and output in shift mode; the other mode leaves them untimed, and both hold scan_en.
proc worst { ports property } {
  set result ""
  foreach port $ports {
    set slack [get_property $port $property]
    if { [string is double -strict $slack] && abs($slack) < 1e20 } {
      if { $result == "" || $slack < $result } {
        set result $slack
      }
    }
  }
  return $result
}

proc slack_text { slack } {
  if { $slack == "" } {
    return untimed
  }
  return [format "%.1f ps" $slack]
}

proc untimed { ports } {
  set count 0
  foreach port $ports {
    foreach property {slack_max slack_min} {
      set slack [get_property $port $property]
      if { ![string is double -strict $slack] || abs($slack) >= 1e20 } {
        incr count
        break
      }
    }
  }
  return $count
}

foreach {group pattern} {west llr_* east out_* register reg_* scan {scan_in[*] scan_out[*]}} {
  set ports [get_ports $pattern]
  set setup [worst $ports slack_max]
  set hold [worst $ports slack_min]
  puts [format "trial timing %s %s %s: %d ports, worst setup %s, worst hold %s" $mode $corner $group \
    [llength $ports] [slack_text $setup] [slack_text $hold]]
  if { $mode == "func" && $group != "scan" && ($setup == "" || $hold == "") } {
    error "trial: no path through the block model from the $group ports in $mode mode at $corner"
  }
  if { $mode == "shift" && $group == "scan" && [untimed $ports] > 0 } {
    error "trial: [untimed $ports] of [llength $ports] scan ports untimed in $mode mode at $corner"
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
