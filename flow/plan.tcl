# shared geometry of the floorplan, in microns

proc scan_twin { master_name } {
  if { [regexp {^DFF([HL])Q(N?)x([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge inverted drive suffix] } {
    return "SDF${edge}x${drive}_${suffix}"
  }
  return ""
}

proc to_um { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc to_dbu { value } {
  return [expr { round($value * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc core_box { } {
  set core [[ord::get_db_block] getCoreArea]
  return [list [to_um [$core xMin]] [to_um [$core yMin]] [to_um [$core xMax]] [to_um [$core yMax]]]
}

# macros of one memory, in index order
proc macros_named { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] == "BLOCK" && [string match $pattern [$inst getName]] } {
      lappend found [list [$inst getName] $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

proc staging_macros { } { return [macros_named $::env(STAGING_MACROS)] }
proc posterior_macros { } { return [macros_named $::env(POSTERIOR_MACROS)] }
proc check_macros { } { return [macros_named $::env(CHECK_MACROS)] }
proc survivor_macros { } { return [macros_named $::env(SURVIVOR_MACROS)] }

proc lane_band { } {
  lassign [core_box] xl yl xh yh
  return [list [expr { $xl + $::env(WEST_BAND) }] [expr { $xh - $::env(EAST_BAND) }]]
}

# lane centres west to east, straight or folded (0 to 40 out, 41 to 80 back)
proc lane_x { lane } {
  lassign [lane_band] west east
  if { $::env(LANE_ORDER) == "folded" } {
    set slot [expr { $lane < 41 ? $lane : 80 - $lane }]
    return [expr { $west + ($slot + 0.5) * ($east - $west) / 41.0 }]
  }
  return [expr { $west + ($lane + 0.5) * ($east - $west) / 81.0 }]
}

proc lanes_x { first last } {
  set sum 0.0
  for { set lane $first } { $lane <= $last } { incr lane } {
    set sum [expr { $sum + [lane_x $lane] }]
  }
  return [expr { $sum / ($last - $first + 1) }]
}

proc snap { value step } {
  return [expr { round($value / $step) * $step }]
}

# one row of macros along an edge, from {inst centre} items to {inst x orient}
# neighbours in x order form mirrored pairs whose pin edges face one shared channel,
# and the pairs are spread without overlap between west and east
proc row_layout { items west east } {
  set halo $::env(MACRO_HALO)
  set channel $::env(PIN_CHANNEL)
  set units {}
  set ordered [lsort -real -index 1 $items]
  for { set index 0 } { $index < [llength $ordered] } { incr index 2 } {
    set left [lindex $ordered $index]
    set right [lindex $ordered [expr { $index + 1 }]]
    set width [[[lindex $left 0] getMaster] getWidth]
    set width [to_um $width]
    if { $right == "" } {
      lappend units [list [list [lindex $left 0]] $width [expr { [lindex $left 1] - $width / 2 }]]
    } else {
      set unit_width [expr { 2 * $width + $channel }]
      set centre [expr { ([lindex $left 1] + [lindex $right 1]) / 2 }]
      lappend units [list [list [lindex $left 0] [lindex $right 0]] $unit_width \
        [expr { $centre - $unit_width / 2 }]]
    }
  }

  set gap [expr { 2 * $halo }]
  set count [llength $units]
  set starts {}
  set limit $west
  foreach unit $units {
    set start [expr { max([lindex $unit 2], $limit) }]
    lappend starts $start
    set limit [expr { $start + [lindex $unit 1] + $gap }]
  }
  set limit $east
  for { set index [expr { $count - 1 }] } { $index >= 0 } { incr index -1 } {
    set width [lindex $units $index 1]
    set start [expr { min([lindex $starts $index], $limit - $width) }]
    lset starts $index $start
    set limit [expr { $start - $gap }]
  }
  if { [lindex $starts 0] < $west - 1e-6 } {
    utl::error FLW 901 "the macro row does not fit between $west and $east um"
  }

  set placed {}
  foreach unit $units start $starts {
    set insts [lindex $unit 0]
    set x [snap $start 0.054]
    if { [llength $insts] == 1 } {
      lappend placed [list [lindex $insts 0] $x R0]
    } else {
      set width [to_um [[[lindex $insts 0] getMaster] getWidth]]
      lappend placed [list [lindex $insts 0] $x MY]
      lappend placed [list [lindex $insts 1] [snap [expr { $start + $width + $channel }] 0.054] R0]
    }
  }
  return $placed
}

# pin spans on the west and east edges, centred on the lane band
proc lane_band_centre { } {
  lassign [core_box] xl yl xh yh
  set north [to_um [[[lindex [posterior_macros] 0] getMaster] getHeight]]
  set south [to_um [[[lindex [check_macros] 0] getMaster] getHeight]]
  return [expr { ($yl + $south + $yh - $north) / 2 }]
}

proc west_pin_span { } {
  lassign [core_box] xl yl xh yh
  set centre [lane_band_centre]
  set half [expr { 0.1 * ($yh - $yl) }]
  return [list [expr { $centre - $half }] [expr { $centre + $half }]]
}

proc east_pin_span { } {
  lassign [core_box] xl yl xh yh
  set centre [lane_band_centre]
  set half [expr { 0.15 * ($yh - $yl) }]
  return [list [expr { $centre - $half }] [expr { $centre + $half }]]
}

# free stretches of the north edge: the top edge less every macro whose halo reaches it
proc north_stretches { } {
  lassign [core_box] xl yl xh yh
  set halo $::env(MACRO_HALO)
  set covered {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] != "BLOCK" } {
      continue
    }
    set box [$inst getBBox]
    if { [to_um [$box yMax]] + $halo >= $yh - 0.01 } {
      lappend covered [list [expr { [to_um [$box xMin]] - $halo }] [expr { [to_um [$box xMax]] + $halo }]]
    }
  }
  set free {}
  set start 0.0
  foreach interval [lsort -real -index 0 $covered] {
    lassign $interval low high
    if { $low - $start >= $::env(NORTH_STRETCH_MIN) } {
      lappend free [list $start $low]
    }
    set start [expr { max($start, $high) }]
  }
  set east [to_um [[[ord::get_db_block] getDieArea] xMax]]
  if { $east - $start >= $::env(NORTH_STRETCH_MIN) } {
    lappend free [list $start $east]
  }
  return $free
}

# north pin groups and their stretches: the register port and its clock at the west end,
# beside the register block; clk and rst_n in the stretch nearest the core's centre, above
# the clock tree's root; scan at the east end
proc north_groups { } {
  lassign [core_box] xl yl xh yh
  set free [north_stretches]
  if { [llength $free] < 3 } {
    utl::error FLW 931 "the north edge has [llength $free] free stretches, three needed"
  }
  set centre [expr { ($xl + $xh) / 2 }]
  set inner [lrange $free 1 end-1]
  set clock_span [lindex $inner 0]
  foreach interval $inner {
    set middle [expr { ([lindex $interval 0] + [lindex $interval 1]) / 2 }]
    set best [expr { ([lindex $clock_span 0] + [lindex $clock_span 1]) / 2 }]
    if { abs($middle - $centre) < abs($best - $centre) } {
      set clock_span $interval
    }
  }
  return [dict create register [lindex $free 0] clock $clock_span scan [lindex $free end]]
}

proc north_group_of { port } {
  if { [string match reg_* $port] || $port in {cfg_clk cfg_rst_n} } {
    return register
  }
  if { $port in {clk rst_n} } {
    return clock
  }
  if { [string match scan_* $port] } {
    return scan
  }
  return ""
}

# scan structure

proc is_port { object } {
  return [string match *dbBTerm* $object]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      return $bterm
    }
  }
  return "NULL"
}

# the port or cell that a clock pin's net comes from, through buffers and clock gates
proc clock_source { net } {
  while { $net != "NULL" } {
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      return "none"
    }
    if { [is_port $driver] } {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return "none"
}

proc clock_domain { inst } {
  set edge [expr { [string match SDFL* [[$inst getMaster] getName]] ? 0 : 1 }]
  return "[clock_source [[$inst findITerm CLK] getNet]] $edge"
}

# a synchronizer's first stage: named so, or fed straight from a flop of another clock
proc is_first_stage { inst domain_of } {
  if { [string match *first_stage* [$inst getName]] } {
    return 1
  }
  set data [[$inst findITerm D] getNet]
  if { $data == "NULL" } {
    return 0
  }
  set driver [driver_of $data]
  if { $driver == "NULL" || [is_port $driver] } {
    return 0
  }
  set source [$driver getInst]
  if { ![dict exists $domain_of $source] } {
    return 0
  }
  return [expr { [lindex [dict get $domain_of $source] 0] != [lindex [dict get $domain_of $inst] 0] }]
}
