source $::env(LAYOUT_SCRIPTS)/plan.tcl

set block [ord::get_db_block]
lassign [core_box] xl yl xh yh
set die [$block getDieArea]
set die_east [to_um [$die xMax]]
set halo $::env(MACRO_HALO)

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

# north: only the stretches of the top edge that no macro covers
set covered {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  if { [to_um [$box yMax]] >= $yh - 0.01 } {
    lappend covered [list [expr { [to_um [$box xMin]] - $halo }] [expr { [to_um [$box xMax]] + $halo }]]
  }
}
set free {}
set start 0.0
foreach interval [lsort -real -index 0 $covered] {
  lassign $interval low high
  if { $low - $start >= 4.0 } {
    lappend free [list $start $low]
  }
  set start [expr { max($start, $high) }]
}
if { $die_east - $start >= 4.0 } {
  lappend free [list $start $die_east]
}

# register port and its clock at the west end, scan at the east end, clk nearest the centre
set register_span [lindex $free 0]
set scan_span [lindex $free end]
set centre [expr { ($xl + $xh) / 2 }]
set clock_span [lindex $free 0]
foreach interval $free {
  set middle [expr { ([lindex $interval 0] + [lindex $interval 1]) / 2 }]
  set best [expr { ([lindex $clock_span 0] + [lindex $clock_span 1]) / 2 }]
  if { abs($middle - $centre) < abs($best - $centre) } {
    set clock_span $interval
  }
}

set_io_pin_constraint -pin_names [concat [ports_named reg_*] cfg_clk cfg_rst_n] \
  -region top:[span {*}$register_span]
set_io_pin_constraint -pin_names {clk rst_n} -region top:[span {*}$clock_span]
set_io_pin_constraint -pin_names [ports_named scan_*] -region top:[span {*}$scan_span]
utl::info FLW 930 "north pins: register [span {*}$register_span], clocks [span {*}$clock_span],\
 scan [span {*}$scan_span]"
