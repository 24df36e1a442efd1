source $::env(LAYOUT_SCRIPTS)/plan.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set plan_file $::env(RESULTS_DIR)/spare_plan.txt
set module_file $::env(RESULTS_DIR)/spare_modules.txt
set record_file $::env(RESULTS_DIR)/spares.csv

# cells of one module, split over two abutting rows of about equal width
set cells {}
foreach {kind master_name count} $::env(SPARE_CELLS) {
  set master [$db findMaster $master_name]
  if { $master == "NULL" } {
    utl::error FLW 960 "spare cell $master_name is not in the libraries"
  }
  for { set index 0 } { $index < $count } { incr index } {
    lappend cells [list ${kind}_$index $master]
  }
}
foreach kind {tielo tiehi} name {TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R} {
  lappend cells [list $kind [$db findMaster $name]]
}

proc wider { a b } {
  return [expr { [[lindex $a 1] getWidth] - [[lindex $b 1] getWidth] }]
}
set lower {}
set upper {}
set lower_width 0
set upper_width 0
foreach cell [lsort -decreasing -command wider $cells] {
  if { $lower_width <= $upper_width } {
    lappend lower $cell
    incr lower_width [[lindex $cell 1] getWidth]
  } else {
    lappend upper $cell
    incr upper_width [[lindex $cell 1] getWidth]
  }
}

# rows, the fixed cells in them (taps), and the units where a change is likeliest by
# their cells after global placement
set plan [open $plan_file w]
puts $plan "dbu [$block getDbUnitsPerMicron]"
puts $plan "module $lower_width $upper_width"
set orients {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  puts $plan "row [$box yMin] [$box xMin] [$box xMax] [$site getWidth] [$site getHeight]"
  dict set orients [$box yMin] [$row getOrient]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    continue
  }
  set box [$inst getBBox]
  for { set y [$box yMin] } { $y < [$box yMax] } { incr y $row_height } {
    puts $plan "block $y [$box xMin] [$box xMax]"
  }
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "CORE" && [$inst getPlacementStatus] == "PLACED" } {
    set box [$inst getBBox]
    puts $plan "load [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]\
 [expr { [$box getDX] * [$box getDY] }]"
  }
}
set unit_clocks {}
foreach {unit pattern count clocks} $::env(SPARE_UNITS) {
  puts $plan "unit $unit $pattern $count"
  dict set unit_clocks $unit [split $clocks ,]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] == "CORE" && [string match $pattern [$inst getName]] } {
      lassign [$inst getLocation] x y
      puts $plan "cell $unit $x $y"
    }
  }
}
dict set unit_clocks coverage [split $::env(SPARE_CLOCK) ,]
close $plan

exec python3 $::env(LAYOUT_SCRIPTS)/spare_plan.py $plan_file --distance $::env(SPARE_PLAN_DISTANCE) \
  --crowding $::env(SPARE_CROWDING) --out $module_file >@ stdout

# each module from its lower-left corner: inputs on the module's low tie, outputs open,
# flops on the clock of their unit
set record [open $record_file w]
puts $record "name,master,module,unit,x,y,orient"
set clock_nets {}
foreach clock {clk cfg_clk} {
  dict set clock_nets $clock [[$block findBTerm $clock] getNet]
}
set spare_area 0
set spare_cells 0
set modules 0
set listing [open $module_file]
foreach line [split [string trim [read $listing]] \n] {
  lassign $line word index unit left row_y
  set prefix [format "spare_m%02d" $index]
  set tie [odb::dbNet_create $block ${prefix}_tie_lo]
  set clocks [dict get $unit_clocks $unit]
  set flop 0
  foreach half [list $lower $upper] y [list $row_y [expr { $row_y + $row_height }]] {
    set x $left
    foreach cell $half {
      lassign $cell kind master
      set inst [odb::dbInst_create $block $master ${prefix}_$kind]
      $inst setOrient [dict get $orients $y]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM

      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if { [$mterm getSigType] in {POWER GROUND} } {
          continue
        }
        if { $kind == "tielo" && [$mterm getIoType] == "OUTPUT" } {
          $iterm connect $tie
        } elseif { [$mterm getName] == "CLK" } {
          set clock [lindex $clocks [expr { $flop % [llength $clocks] }]]
          $iterm connect [dict get $clock_nets $clock]
          incr flop
        } elseif { [$mterm getIoType] == "INPUT" } {
          $iterm connect $tie
        }
      }
      puts $record [join [list [$inst getName] [$master getName] $index $unit $x $y \
        [string map {R0 N MX FS} [$inst getOrient]]] ,]
      set spare_area [expr { $spare_area + [to_um [$master getWidth]] * [to_um [$master getHeight]] }]
      incr spare_cells
      incr x [$master getWidth]
    }
  }
  incr modules
}
close $listing
close $record
global_connect

# nothing later may size, buffer or remove them; the flops stay free for the tree builder,
# which refuses to clock a cell that it may not touch, and are held once the tree is built
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] && ![string match SDF* [[$inst getMaster] getName]] } {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if { [string match spare_*_tie_lo [$net getName]] } {
    $net setDoNotTouch 1
  }
}

set design_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] != "BLOCK" && ![string match spare_* [$inst getName]] } {
    set design_area [expr { $design_area + [to_um [$master getWidth]] * [to_um [$master getHeight]] }]
  }
}
utl::info FLW 962 [format "%d spare modules, %d cells, %.1f um2 (%.2f%% of the %.1f um2 of placed standard cells)" \
  $modules $spare_cells $spare_area [expr { 100.0 * $spare_area / $design_area }] $design_area]
