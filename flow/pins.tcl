source $::env(LAYOUT_SCRIPTS)/plan.tcl

set block [ord::get_db_block]

proc ports_named { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [string match $pattern [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc span { low high } {
  return [format "%.3f-%.3f" $low $high]
}

# west: the LLR port between the staging macros
lassign [west_pin_span] low high
set_io_pin_constraint -pin_names [ports_named llr_*] -region left:[span $low $high]
set_io_pin_constraint -pin_names [ports_named llr_data*] -group -order

# east: the decoded-bit port
lassign [east_pin_span] low high
set_io_pin_constraint -pin_names [ports_named out_*] -region right:[span $low $high]
set_io_pin_constraint -pin_names [ports_named out_data*] -group -order

# north: each group in a free stretch of its own
set groups [north_groups]
set members [dict create register {} clock {} scan {}]
foreach bterm [$block getBTerms] {
  set group [north_group_of [$bterm getName]]
  if { $group != "" } {
    dict lappend members $group [$bterm getName]
  }
}
foreach group {register clock scan} {
  set_io_pin_constraint -pin_names [lsort -dictionary [dict get $members $group]] \
    -region top:[span {*}[dict get $groups $group]]
}
utl::info FLW 930 "north pins: register [span {*}[dict get $groups register]],\
 clocks [span {*}[dict get $groups clock]], scan [span {*}[dict get $groups scan]],\
 free [join [lmap interval [north_stretches] { span {*}$interval }] { }]"
