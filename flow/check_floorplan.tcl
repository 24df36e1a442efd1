source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(LAYOUT_SCRIPTS)/plan.tcl

set block [ord::get_db_block]
set misses 0

proc miss { text } {
  upvar #0 misses misses
  incr misses
  puts "MISS $text"
}

proc near { a b { tolerance 0.005 } } {
  return [expr { abs($a - $b) <= $tolerance }]
}

lassign [core_box] xl yl xh yh
set die [$block getDieArea]
set die_box [list [to_um [$die xMin]] [to_um [$die yMin]] [to_um [$die xMax]] [to_um [$die yMax]]]
set halo $::env(MACRO_HALO)

# flow settings
if { $::env(MAX_ROUTING_LAYER) != "M7" } {
  miss "signals may reach $::env(MAX_ROUTING_LAYER), not M7 only"
}
if { $::env(MIN_ROUTING_LAYER) != "M2" } {
  miss "lowest signal layer is $::env(MIN_ROUTING_LAYER)"
}
if { [lsort $::env(CORNERS)] != {fast slow} } {
  miss "corners are $::env(CORNERS)"
}
foreach corner {SLOW FAST} {
  foreach view {fakeregfile_64x64.lib fakeregfile_128x64.lib} {
    if { [lsearch -glob $::env(${corner}_LIB_FILES) */$view] < 0 } {
      miss "the [string tolower $corner] corner lacks $view"
    }
  }
}

# outline: 1.6:1 west to east, started at the planned utilization
set width [expr { $xh - $xl }]
set height [expr { $yh - $yl }]
set ratio [expr { $width / $height }]
if { abs($ratio - $::env(OUTLINE_ASPECT)) > 0.02 } {
  miss [format "core is %.1f x %.1f um, %.3f:1" $width $height $ratio]
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [to_um [$master getWidth]] * [to_um [$master getHeight]] }]
  if { [$master getType] == "BLOCK" } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
set utilization [expr { ($cell_area + $macro_area) / ($width * $height) }]
set start $::env(OUTLINE_UTILIZATION)
if { $utilization < $start - 0.01 || $utilization > $start + 0.12 } {
  miss [format "utilization %.3f outside %.2f to %.2f" $utilization [expr { $start - 0.01 }] \
    [expr { $start + 0.12 }]]
}
puts [format "core %.3f x %.3f um (%.3f:1), utilization %.3f with macros" $width $height $ratio \
  $utilization]

# macros: legal, upright, flush with an edge, in their rows and in order
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lappend macros $inst
  }
}
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]] \
    mx0 my0 mx1 my1
  if { [$inst getPlacementStatus] ni {FIRM LOCKED} } {
    miss "$name is not fixed"
  }
  if { $mx0 < $xl - 0.001 || $my0 < $yl - 0.001 || $mx1 > $xh + 0.001 || $my1 > $yh + 0.001 } {
    miss "$name lies outside the core"
  }
  if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
    miss "$name is off the manufacturing grid"
  }
  if { [$inst getOrient] ni {R0 MY} } {
    miss "$name is not upright ([$inst getOrient])"
  }
  if { ![near $mx0 $xl 0.048] && ![near $mx1 $xh 0.048] && ![near $my0 $yl 0.048] && ![near $my1 $yh 0.048] } {
    miss "$name is not flush with the core edge"
  }
  set steps [expr { $my0 / 0.048 }]
  if { abs($steps - round($steps)) > 0.01 } {
    miss "$name has its pins off the M4 tracks"
  }
  set pin [expr { [$inst getOrient] == "MY" ? $mx1 - 0.012 : $mx0 + 0.012 }]
  set gap [expr { fmod($pin - 0.012 + 0.0005, 0.048) }]
  if { $gap < 0.012 || $gap > 0.036 } {
    miss "$name has an M5 track through its pins"
  }
  foreach other $macros {
    if { $other == $inst } {
      continue
    }
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
         [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      miss "$name overlaps [$other getName]"
    }
  }
}

proc row_check { label insts edge count } {
  upvar xl xl yl yl xh xh yh yh
  if { [llength $insts] != $count } {
    miss "$label: [llength $insts] macros, $count expected"
    return
  }
  set previous -1e9
  foreach inst $insts {
    set box [$inst getBBox]
    if { $edge == "north" && ![near [to_um [$box yMax]] $yh 0.048] } {
      miss "$label: [$inst getName] is not on the north edge"
    }
    if { $edge == "south" && ![near [to_um [$box yMin]] $yl 0.048] } {
      miss "$label: [$inst getName] is not on the south edge"
    }
    if { $edge == "west" && ![near [to_um [$box xMin]] $xl 0.048] } {
      miss "$label: [$inst getName] is not on the west edge"
    }
    if { $edge != "west" } {
      set x [to_um [$box xMin]]
      if { $x < $previous && $::env(LANE_ORDER) == "straight" } {
        miss "$label: [$inst getName] is out of lane order"
      }
      set previous $x
    }
  }
}
row_check "posterior row" [posterior_macros] north 11
row_check "check row" [check_macros] south 8
row_check "survivor pair" [survivor_macros] south 2
row_check "staging" [staging_macros] west 2

# survivors east of every check macro, staging pins facing east into the core
set check_east 0.0
foreach inst [check_macros] {
  set check_east [expr { max($check_east, [to_um [[$inst getBBox] xMax]]) }]
}
foreach inst [survivor_macros] {
  if { [to_um [[$inst getBBox] xMin]] < $check_east } {
    miss "survivor macro [$inst getName] is not at the east end of the south row"
  }
}
foreach inst [staging_macros] {
  if { [$inst getOrient] != "MY" } {
    miss "staging macro [$inst getName] has its pins toward the west edge"
  }
}

# mirrored pairs, a macro with pins east and one with pins west around a shared channel
proc pairs_in { insts } {
  set sorted [lsort -command { apply { { a b } {
    expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] } } } } $insts]
  set pairs 0
  for { set index 0 } { $index < [llength $sorted] - 1 } { incr index } {
    set left [lindex $sorted $index]
    set right [lindex $sorted [expr { $index + 1 }]]
    set channel [to_um [expr { [[$right getBBox] xMin] - [[$left getBBox] xMax] }]]
    if { [$left getOrient] == "MY" && [$right getOrient] == "R0" &&
         $channel >= $::env(PIN_CHANNEL) - 0.1 } {
      incr pairs
    }
  }
  return $pairs
}
if { [pairs_in [posterior_macros]] < 5 } {
  miss "posterior row has [pairs_in [posterior_macros]] mirrored pairs, 5 expected"
}
if { [pairs_in [check_macros]] < 4 } {
  miss "check row has [pairs_in [check_macros]] mirrored pairs, 4 expected"
}

# keep-outs: no cell within a macro's halo, no row too short for a tap
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [expr { [to_um [$box xMin]] - $halo + 0.001 }] \
    [expr { [to_um [$box yMin]] - $halo + 0.001 }] [expr { [to_um [$box xMax]] + $halo - 0.001 }] \
    [expr { [to_um [$box yMax]] + $halo - 0.001 }] [$inst getName]]
}
set intruders 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  set x0 [to_um [$box xMin]]
  set y0 [to_um [$box yMin]]
  set x1 [to_um [$box xMax]]
  set y1 [to_um [$box yMax]]
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1 owner
    if { $x0 < $kx1 && $kx0 < $x1 && $y0 < $ky1 && $ky0 < $y1 } {
      if { $intruders < 5 } {
        miss "[$inst getName] is inside the halo of $owner"
      }
      incr intruders
    }
  }
}
if { $intruders > 5 } {
  miss "[expr { $intruders - 5 }] more cells inside macro halos"
}

set taps {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set length [to_um [$box getDX]]
  if { $length < $::env(ROW_MIN_WIDTH) - 0.001 } {
    miss [format "row %s is %.2f um long, too short for a tap" [$row getName] $length]
  }
}

# taps: every cell within the kit's 30 um of a tap in its own row
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "CORE_WELLTAP" } {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [to_um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  }
}
set far 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] != "CORE" } {
    continue
  }
  set box [$inst getBBox]
  set x [to_um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set nearest 1e9
  if { [dict exists $taps [$box yMin]] } {
    foreach tap [dict get $taps [$box yMin]] {
      set nearest [expr { min($nearest, abs($tap - $x)) }]
    }
  }
  if { $nearest > 30.0 } {
    if { $far < 5 } {
      miss [format "%s is %.1f um from a tap" [$inst getName] $nearest]
    }
    incr far
  }
}
if { $far > 5 } {
  miss "[expr { $far - 5 }] more cells beyond 30 um of a tap"
}

# pins: each port on its edge, on a signal layer
lassign $die_box dx0 dy0 dx1 dy1
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set pins [$bterm getBPins]
  if { [llength $pins] == 0 } {
    miss "port $name has no pin"
    continue
  }
  set box [[lindex [[lindex $pins 0] getBoxes] 0] getBox]
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  if { [scan $layer M%d level] != 1 || $level > 7 || $level < 2 } {
    miss "port $name is on $layer"
  }
  if { [string match llr_* $name] } {
    set edge west
  } elseif { [string match out_* $name] } {
    set edge east
  } else {
    set edge north
  }
  set on_edge [dict create west [near [to_um [$box xMin]] $dx0] east [near [to_um [$box xMax]] $dx1] \
    north [near [to_um [$box yMax]] $dy1] south [near [to_um [$box yMin]] $dy0]]
  if { ![dict get $on_edge $edge] } {
    miss "port $name is not on the $edge edge"
  }
  if { $edge == "west" } {
    set y [to_um [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    lassign [lmap inst [staging_macros] { to_um [[$inst getBBox] yMin] }] upper_low lower_low
    set lower_high [to_um [[[lindex [staging_macros] 1] getBBox] yMax]]
    if { $y < $lower_high || $y > $upper_low } {
      miss "port $name is not between the staging macros"
    }
  }
}

# north groups: each within its own free stretch, in the order register, clocks, scan
set groups [north_groups]
set spans [dict create]
foreach bterm [$block getBTerms] {
  set group [north_group_of [$bterm getName]]
  if { $group == "" || [llength [$bterm getBPins]] == 0 } {
    continue
  }
  set box [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getBox]
  set x0 [to_um [$box xMin]]
  set x1 [to_um [$box xMax]]
  lassign [dict get $groups $group] low high
  if { $x0 < $low - 0.001 || $x1 > $high + 0.001 } {
    miss "port [$bterm getName] at [format %.3f $x0] um is outside the $group stretch [format %.3f-%.3f $low $high]"
  }
  if { [dict exists $spans $group] } {
    lassign [dict get $spans $group] first last
    dict set spans $group [list [expr { min($first, $x0) }] [expr { max($last, $x1) }]]
  } else {
    dict set spans $group [list $x0 $x1]
  }
}
set previous ""
foreach group {register clock scan} {
  if { ![dict exists $spans $group] } {
    miss "north group $group has no pin"
    continue
  }
  lassign [dict get $spans $group] first last
  puts [format "north %s pins: %.3f-%.3f um, stretch %.3f-%.3f" $group $first $last {*}[dict get $groups $group]]
  if { $previous != "" && $first <= [lindex [dict get $spans $previous] 1] } {
    miss "north group $group overlaps the $previous group"
  }
  set previous $group
}

# power: supply pins on M9, rails on M1 and M2, straps on M5, M8 and M9 only, and every
# supply pin reached
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set layers {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      # short pieces are the landing pads of stacked vias
      if { ![$sbox isVia] && max([$sbox getDX], [$sbox getDY]) > [to_dbu 2.0] } {
        dict set layers [[$sbox getTechLayer] getName] 1
      }
    }
  }
  set layers [lsort [dict keys $layers]]
  if { $layers != {M1 M2 M5 M8 M9} } {
    miss "$net_name has wires on $layers"
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        if { [[$pin_box getTechLayer] getName] != "M9" } {
          miss "$net_name has a pin on [[$pin_box getTechLayer] getName]"
        }
      }
    }
  }
  foreach inst $macros {
    set iterm [$inst findITerm $net_name]
    if { $iterm == "NULL" || [$iterm getNet] != $net } {
      miss "[$inst getName] $net_name is not on the grid"
    }
  }
  if { [catch { check_power_grid -net $net_name } result] } {
    miss "$net_name grid: $result"
  }
}

# scan: every flop on one of the chains, equal lengths, lockups at clock changes, both
# ends on the clock of the scan ports, no chain ending on a synchronizer's first stage
set flops {}
set domain_of {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [scan_twin $master] != "" } {
    miss "[$inst getName] is no scan flop ($master)"
  }
  if { [string match SDF* $master] && ![string match spare_* [$inst getName]] } {
    lappend flops $inst
    dict set domain_of $inst [clock_domain $inst]
  }
}

# the scan load of a net: a scan input, a lockup latch or a scan output, through buffers
# and inverters
proc scan_next { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { [string match SDF* $master] && $pin == "SI" } {
      lappend found [list flop $inst]
    } elseif { [string match DLL* $master] && $pin == "D" } {
      lappend found [list latch $inst]
    } elseif { [regexp {^(BUF|INV)} $master] } {
      set found [concat $found [scan_next [[$inst findITerm Y] getNet]]]
    }
  }
  foreach bterm [$net getBTerms] {
    if { [string match scan_out* [$bterm getName]] } {
      lappend found [list port $bterm]
    }
  }
  return $found
}

set census {}
dict for {inst domain} $domain_of {
  dict incr census $domain
}
set primary [lindex [lsort -stride 2 -index 1 -integer -decreasing $census] 0]

set seen {}
set lengths {}
set chains $::env(SCAN_CHAINS)
for { set chain 0 } { $chain < $chains } { incr chain } {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  set latch_clock ""
  while { 1 } {
    if { $net == "NULL" } {
      miss "chain $chain breaks after $length flops"
      break
    }
    set next [scan_next $net]
    if { [llength $next] != 1 } {
      miss "chain $chain forks or stops after $length flops ([llength $next] scan loads)"
      break
    }
    lassign [lindex $next 0] kind object
    if { $kind == "port" } {
      if { [$object getName] != "scan_out\[$chain\]" } {
        miss "chain $chain ends at [$object getName]"
      }
      break
    }
    if { $kind == "latch" } {
      set latch_clock [clock_source [[$object findITerm CLK] getNet]]
      set net [[$object findITerm Q] getNet]
      continue
    }
    if { [dict exists $seen $object] } {
      miss "[$object getName] is on two chains"
      break
    }
    dict set seen $object 1
    if { $last == "" && [dict get $domain_of $object] != $primary } {
      miss "chain $chain starts on [$object getName], outside the scan ports' clock"
    }
    if { $last != "" } {
      set from [lindex [dict get $domain_of $last] 0]
      set to [lindex [dict get $domain_of $object] 0]
      if { $from != $to && $latch_clock != $from } {
        miss "chain $chain changes clock at [$object getName] without a lockup latch"
      }
    }
    set latch_clock ""
    set last $object
    incr length
    set output [$object findITerm QN]
    if { $output == "NULL" } {
      set output [$object findITerm Q]
    }
    set net [$output getNet]
  }
  if { $last != "" && [dict get $domain_of $last] != $primary } {
    miss "chain $chain ends on [$last getName], outside the scan ports' clock"
  }
  if { $last != "" && [is_first_stage $last $domain_of] } {
    miss "chain $chain ends on the synchronizer stage [$last getName]"
  }
  lappend lengths $length
}
if { [dict size $seen] != [llength $flops] } {
  miss "[expr { [llength $flops] - [dict size $seen] }] of [llength $flops] scan flops are on no chain"
}
if { [llength $lengths] > 0 &&
     [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1 } {
  miss "chain lengths run from [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
}
puts "scan: [llength $flops] flops, chains of [join $lengths { }]"

# scan_en: a tree of buffers to every scan enable, none driving more than the fanout limit
set root [[$block findBTerm scan_en] getNet]
set pending [list [list $root 0]]
set enables 0
set widest 0
while { [llength $pending] > 0 } {
  lassign [lindex $pending 0] net inverted
  set pending [lrange $pending 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|INV)} $master -> kind] } {
      lappend pending [list [[$inst findITerm Y] getNet] [expr { $kind == "INV" ? !$inverted : $inverted }]]
    } elseif { [[$iterm getMTerm] getName] == "SE" && !$inverted } {
      incr enables
    } else {
      miss "scan_en reaches [$inst getName] pin [[$iterm getMTerm] getName][expr { $inverted ? { inverted} : {} }]"
    }
  }
  set widest [expr { max($widest, $loads) }]
}
set gates 0
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    incr gates
  }
}
if { $enables != [llength $flops] + $gates } {
  miss "scan_en reaches $enables enables of [llength $flops] flops and $gates clock gates"
}
if { $widest > 2 * $::env(SCAN_ENABLE_FANOUT) } {
  miss "a scan_en net drives $widest loads"
}
puts "scan_en: $enables enables, widest net $widest loads"

if { $misses > 0 } {
  puts "FLOORPLAN CHECK FAIL: $misses misses"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
