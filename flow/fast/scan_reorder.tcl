# the chains are stitched again once the clock tree is built, in the order in which a walk
# of the tree meets the registers, so that neighbours in a chain share a leaf buffer or the
# nearest branch, and the shift paths need no hold delay for skew that chain order made

set db [ord::get_db]
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

proc location { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# registers below a clock net, each branch taken whole and the nearest first
proc tree_order { net from } {
  set children {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { [string match SDF* $master] && $pin == "CLK" } {
      lappend children [list flop $inst [location $inst]]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] && $pin == "A" } {
      set output [[$inst findITerm Y] getNet]
      if { $output != "NULL" } {
        lappend children [list branch $output [location $inst]]
      }
    } elseif { [string match ICG* $master] && $pin == "CLK" } {
      set output [[$inst findITerm GCLK] getNet]
      if { $output != "NULL" } {
        lappend children [list branch $output [location $inst]]
      }
    }
  }
  set order {}
  set here $from
  while { [llength $children] } {
    set best 0
    set best_distance -1
    set index 0
    foreach child $children {
      set gap [distance $here [lindex $child 2]]
      if { $best_distance < 0 || $gap < $best_distance } {
        set best $index
        set best_distance $gap
      }
      incr index
    }
    lassign [lindex $children $best] kind object place
    set children [lreplace $children $best $best]
    if { $kind == "flop" } {
      lappend order $object
      set here $place
    } else {
      set below [tree_order $object $place]
      if { [llength $below] } {
        set order [concat $order $below]
        set here [location [lindex $below end]]
      }
    }
  }
  return $order
}

# scan flops and their clock domains
set domain_of {}
# spares stand on no chain
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] } {
    dict set domain_of $inst [lindex [clock_domain $inst] 0]
  }
}
set first_stage {}
dict for {inst domain} $domain_of {
  dict set first_stage $inst [is_first_stage $inst $domain_of]
}
set census {}
dict for {inst domain} $domain_of {
  dict incr census $domain
}
set primary [lindex [lsort -stride 2 -index 1 -integer -decreasing $census] 0]

# one walk a clock, from its port
set walks {}
set reached {}
foreach domain [dict keys $census] {
  set port [$block findBTerm $domain]
  if { $port == "NULL" } {
    utl::error FLW 960 "scan flops clocked from $domain, which is no port"
  }
  set walk {}
  foreach inst [tree_order [$port getNet] [location [lindex [dict keys $domain_of] 0]]] {
    if { [dict exists $domain_of $inst] && [dict get $domain_of $inst] == $domain &&
         ![dict exists $reached $inst] } {
      lappend walk $inst
      dict set reached $inst 1
    }
  }
  dict set walks $domain $walk
}
if { [dict size $reached] != [dict size $domain_of] } {
  utl::error FLW 961 "the clock walk reached [dict size $reached] of [dict size $domain_of] scan flops"
}

# a lockup latch after a synchronizer's first stage would be a second load on it, so no piece
# of another clock ends on one, and no piece goes in right after one
dict for {domain walk} $walks {
  if { $domain == $primary || ![dict get $first_stage [lindex $walk end]] } {
    continue
  }
  for { set index [expr { [llength $walk] - 2 }] } { $index >= 0 } { incr index -1 } {
    set candidate [lindex $walk $index]
    if { ![dict get $first_stage $candidate] } {
      dict set walks $domain [concat [lreplace $walk $index $index] [list $candidate]]
      break
    }
  }
}

# the other clocks' registers go in one piece where the primary walk passes nearest
set order [dict get $walks $primary]
set pieces {}
dict for {domain walk} $walks {
  if { $domain == $primary } {
    continue
  }
  set head [location [lindex $walk 0]]
  set tail [location [lindex $walk end]]
  set best 1
  set best_gap -1
  for { set index 1 } { $index < [llength $order] - 2 } { incr index } {
    if { [dict get $first_stage [lindex $order [expr { $index - 1 }]]] } {
      continue
    }
    set gap [expr { [distance [location [lindex $order [expr { $index - 1 }]]] $head] +
                    [distance $tail [location [lindex $order $index]]] }]
    if { $best_gap < 0 || $gap < $best_gap } {
      set best $index
      set best_gap $gap
    }
  }
  set order [concat [lrange $order 0 [expr { $best - 1 }]] $walk [lrange $order $best end]]
  lappend pieces [list $best [expr { $best + [llength $walk] - 1 }]]
}

# equal cuts, moved out of the pieces so that every chain starts and ends on the primary clock
set total [llength $order]
set cuts {}
for { set chain 1 } { $chain < $chains } { incr chain } {
  set cut [expr { round(double($total) * $chain / $chains) }]
  foreach piece $pieces {
    lassign $piece first last
    if { $cut >= $first - 1 && $cut <= $last + 2 } {
      set cut [expr { $cut - ($first - 2) < ($last + 2) - $cut ? $first - 2 : $last + 3 }]
    }
  }
  lappend cuts $cut
}
set bounds [concat 0 $cuts $total]

# the old stitch goes: lockup latches, scan data connections
foreach inst [$block getInsts] {
  if { [string match scan_lockup_* [$inst getName]] } {
    set q [[$inst findITerm Q] getNet]
    odb::dbInst_destroy $inst
    if { $q != "NULL" } {
      odb::dbNet_destroy $q
    }
  }
}
dict for {inst domain} $domain_of {
  [$inst findITerm SI] disconnect
}

# the chains' port nets, behind and ahead of the buffer that each port has
proc port_inner { name } {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    if { [string match BUF* [[$buffer getMaster] getName]] } {
      if { [$iterm isInputSignal] } {
        return [list [[$buffer findITerm Y] getNet] ""]
      }
      return [list "" [$buffer findITerm A]]
    }
  }
  utl::error FLW 962 "$name has no port buffer"
}

set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set lockups 0
set lengths {}
for { set chain 0 } { $chain < $chains } { incr chain } {
  set members [lrange $order [lindex $bounds $chain] [expr { [lindex $bounds [expr { $chain + 1 }]] - 1 }]]

  # end on a flop that is no synchronizer's first stage
  if { [dict get $first_stage [lindex $members end]] } {
    for { set index [expr { [llength $members] - 2 }] } { $index >= 0 } { incr index -1 } {
      set candidate [lindex $members $index]
      if { [dict get $domain_of $candidate] != $primary } {
        break
      }
      if { ![dict get $first_stage $candidate] } {
        set members [concat [lreplace $members $index $index] [list $candidate]]
        break
      }
    }
  }

  set previous_net [lindex [port_inner "scan_in\[$chain\]"] 0]
  set previous_inst ""
  foreach inst $members {
    if { $previous_inst != "" && [dict get $domain_of $previous_inst] != [dict get $domain_of $inst] } {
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
    set output [$inst findITerm QN]
    if { [$output getNet] == "NULL" } {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous_net [$output getNet]
    set previous_inst $inst
  }
  set sink [lindex [port_inner "scan_out\[$chain\]"] 1]
  # the port buffers are held against repair, so the hold is lifted for the reconnection
  set buffer [$sink getInst]
  set held [$buffer isDoNotTouch]
  $buffer setDoNotTouch 0
  $sink disconnect
  $sink connect $previous_net
  $buffer setDoNotTouch $held
  lappend lengths [llength $members]
}

# buffers that only the old stitch loaded
set removed 0
set again 1
while { $again } {
  set again 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![regexp {^(BUF|INV)} $master] || [$inst isDoNotTouch] } {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if { $output == "NULL" || [$output getSigType] != "SIGNAL" } {
      continue
    }
    if { [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0 } {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set again 1
    }
  }
}

# scan outputs that now feed nothing
set dropped 0
foreach net [$block getNets] {
  if { [string match *_scan [$net getName]] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
    incr dropped
  }
}

# neighbours on one leaf net, for the record
set shared 0
set pairs 0
set previous ""
foreach inst $order {
  if { $previous != "" } {
    incr pairs
    if { [[$previous findITerm CLK] getNet] == [[$inst findITerm CLK] getNet] } {
      incr shared
    }
  }
  set previous $inst
}
utl::info FLW 963 "scan reorder: [dict size $domain_of] flops in $chains chains of\
 [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $lockups lockup latches,\
 $shared of $pairs neighbours on one leaf net, $removed buffers and $dropped nets of the old stitch removed"
