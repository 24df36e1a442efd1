source $::env(LAYOUT_SCRIPTS)/plan.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

proc output_net { inst } {
  set iterm [$inst findITerm QN]
  if { $iterm == "NULL" } {
    set iterm [$inst findITerm Q]
  }
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [to_um [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [to_um [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

# split items {object x y ...} into count groups by location, sizes within one
proc split_groups { items count } {
  if { $count == 1 } {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis [expr { $width >= $height ? 1 : 2 }]
  set sorted [lsort -real -index $axis $items]
  set left_count [expr { $count / 2 }]
  set left_size [expr { round(double([llength $items]) * $left_count / $count) }]
  return [concat \
    [split_groups [lrange $sorted 0 [expr { $left_size - 1 }]] $left_count] \
    [split_groups [lrange $sorted $left_size end] [expr { $count - $left_count }]]]
}

# snake through a group in horizontal strips
proc snake { items } {
  if { [llength $items] < 3 } {
    return $items
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set x_low [tcl::mathfunc::min {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set width [expr { max([tcl::mathfunc::max {*}$xs] - $x_low, 1.0) }]
  set height [expr { max([tcl::mathfunc::max {*}$ys] - $y_low, 1.0) }]
  set strips [expr { max(1, round(sqrt([llength $items] * $height / (3.0 * $width)))) }]
  set keyed {}
  foreach item $items {
    set strip [expr { min($strips - 1, int(([lindex $item 2] - $y_low) / $height * $strips)) }]
    set along [expr { $strip % 2 ? -[lindex $item 1] : [lindex $item 1] }]
    lappend keyed [list $strip $along $item]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }]
}

# scan flops and their clock domains, spares aside
set items {}
set domain_of {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match SDF* $master] || [string match spare_* [$inst getName]] } {
    continue
  }
  dict set domain_of $inst [clock_domain $inst]
  lappend items [concat [list $inst] [centre $inst]]
}
set flop_count [llength $items]
if { $flop_count < $chains } {
  utl::error FLW 940 "only $flop_count scan flops for $chains chains"
}

# first stages of synchronizers, which no chain may end on
set first_stage {}
foreach item $items {
  set inst [lindex $item 0]
  dict set first_stage $inst [is_first_stage $inst $domain_of]
}

# the scan ports are timed on the clock that has the most flops, so every chain starts and
# ends there and no crossing lies between a port and a flop
set census {}
dict for {inst domain} $domain_of {
  dict incr census $domain
}
set primary [lindex [lsort -stride 2 -index 1 -integer -decreasing $census] 0]

set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set lockups 0
set chain 0
set lengths {}
foreach group [split_groups $items $chains] {
  # order by domain, then by place
  set by_domain {}
  foreach item $group {
    dict lappend by_domain [dict get $domain_of [lindex $item 0]] $item
  }
  set order {}
  foreach domain [lsort [dict keys $by_domain]] {
    if { $domain != $primary } {
      set order [concat $order [lmap item [snake [dict get $by_domain $domain]] { lindex $item 0 }]]
    }
  }
  if { [dict exists $by_domain $primary] } {
    set main [lmap item [snake [dict get $by_domain $primary]] { lindex $item 0 }]
    set half [expr { [llength $order] > 0 ? [llength $main] / 2 : 0 }]
    set order [concat [lrange $main 0 [expr { $half - 1 }]] $order [lrange $main $half end]]
  }

  # end on a flop that is no synchronizer's first stage, without leaving the last domain
  set last [lindex $order end]
  if { [dict get $first_stage $last] } {
    set last_domain [dict get $domain_of $last]
    for { set index [expr { [llength $order] - 2 }] } { $index >= 0 } { incr index -1 } {
      set candidate [lindex $order $index]
      if { [dict get $domain_of $candidate] != $last_domain } {
        break
      }
      if { ![dict get $first_stage $candidate] } {
        set order [concat [lreplace $order $index $index] [list $candidate]]
        break
      }
    }
  }

  # scan_in, the flops with a lockup latch at each change of clock, scan_out
  set previous_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if { $previous_net == "NULL" } {
    set previous_net [odb::dbNet_create $block "scan_in_$chain"]
    [$block findBTerm "scan_in\[$chain\]"] connect $previous_net
  }
  set previous_inst ""
  foreach inst $order {
    if { $previous_inst != "" &&
         [lindex [dict get $domain_of $previous_inst] 0] != [lindex [dict get $domain_of $inst] 0] } {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
      set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      lassign [$previous_inst getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      set previous_net $latch_net
      incr lockups
    }
    [$inst findITerm SI] connect $previous_net
    set previous_net [output_net $inst]
    set previous_inst $inst
  }

  # the port's path from a constant now starts at the chain's end
  set port [$block findBTerm "scan_out\[$chain\]"]
  set sink $port
  set net [$port getNet]
  while { 1 } {
    set driver [driver_of $net]
    if { $driver == "NULL" || [is_port $driver] } {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if { [string match BUF* $master] && [llength [$net getITerms]] + [llength [$net getBTerms]] == 2 } {
      set sink [[$driver getInst] findITerm A]
      set net [$sink getNet]
      continue
    }
    break
  }
  if { $sink == $port } {
    $port disconnect
    $port connect $previous_net
  } else {
    $sink disconnect
    $sink connect $previous_net
  }
  lappend lengths [llength $order]
  incr chain
}

# constants left without loads; a spare module's high tie stays open on purpose
foreach inst [$block getInsts] {
  if { [string match TIE* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] } {
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        set net [$iterm getNet]
      }
    }
    if { $net == "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1 } {
      odb::dbInst_destroy $inst
      if { $net != "NULL" } {
        odb::dbNet_destroy $net
      }
    }
  }
}

utl::info FLW 941 "scan: $flop_count flops in $chains chains of [tcl::mathfunc::min {*}$lengths]\
 to [tcl::mathfunc::max {*}$lengths], $lockups lockup latches"

# scan_en tree: the buffers and inverter pairs that placement gave it go, then each new
# buffer drives the nearest loads, level by level up to the port
set fanout $::env(SCAN_ENABLE_FANOUT)
set root [[$block findBTerm scan_en] getNet]
set pending [list [list $root 0]]
set leaves {}
set stale {}
while { [llength $pending] > 0 } {
  lassign [lindex $pending 0] net inverted
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|INV|CKINV)} $master -> kind] } {
      lappend stale $inst
      lappend pending [list [[$inst findITerm Y] getNet] [expr { $kind == "BUF" ? $inverted : !$inverted }]]
    } elseif { $inverted } {
      utl::error FLW 943 "scan_en reaches [$inst getName] inverted"
    } else {
      lappend leaves $iterm
    }
  }
}
foreach iterm $leaves {
  $iterm disconnect
  $iterm connect $root
}
foreach inst $stale {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

set level 0
set buffers 0
while { 1 } {
  set loads {}
  foreach iterm [$root getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads [concat [list $iterm] [centre [$iterm getInst]]]
    }
  }
  if { [llength $loads] <= $fanout } {
    break
  }
  set master [$db findMaster [expr { $level == 0 ? "BUFx4_ASAP7_75t_R" : "BUFx8_ASAP7_75t_R" }]]
  set groups [expr { ([llength $loads] + $fanout - 1) / $fanout }]
  set index 0
  foreach group [split_groups $loads $groups] {
    set name "scan_enable_${level}_$index"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    set x [expr { [::tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group] }]
    set y [expr { [::tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / [llength $group] }]
    $buffer setLocation [to_dbu $x] [to_dbu $y]
    $buffer setPlacementStatus PLACED
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $root
    incr index
    incr buffers
  }
  incr level
}
global_connect
utl::info FLW 942 "scan_en: [llength $leaves] loads, [llength $stale] buffers replaced by $buffers in $level levels"
