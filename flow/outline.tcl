source $::env(LAYOUT_SCRIPTS)/plan.tcl

# the floorplan step repairs timing before any later step sets the approved list
set_dont_use $::env(DONT_USE_CELLS)

# cell area as it will be once every flop is a scan flop
set db [ord::get_db]
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [to_um [$master getWidth]] * [to_um [$master getHeight]] }]
  if { [$master getType] == "BLOCK" } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  set twin [scan_twin [$master getName]]
  if { $twin != "" } {
    set scan_master [$db findMaster $twin]
    if { $scan_master == "NULL" } {
      utl::error FLW 902 "no scan flop $twin for [$inst getName]"
    }
    set area [expr { [to_um [$scan_master getWidth]] * [to_um [$scan_master getHeight]] }]
    incr flops
  }
  set cell_area [expr { $cell_area + $area }]
}

# core = (cells + macros) / utilization at the aspect ratio, long axis west to east
set utilization $::env(OUTLINE_UTILIZATION)
set aspect $::env(OUTLINE_ASPECT)
set core_area [expr { ($cell_area + $macro_area) / $utilization }]
set width [expr { sqrt($core_area * $aspect) }]
set height [expr { $core_area / $width }]

# a frozen outline wins over the one worked out here
if { [info exists ::env(OUTLINE_CORE_SIZE)] && $::env(OUTLINE_CORE_SIZE) != "" } {
  lassign $::env(OUTLINE_CORE_SIZE) width height
}

# whole row pairs, and widths that meet the site and M1 to M5 track pitches
set width [snap $width 0.432]
set height [snap $height 0.54]
set margin $::env(OUTLINE_MARGIN)
set die_width [expr { $width + 2 * $margin }]
set die_height [expr { $height + 2 * $margin }]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr { $margin + $width }] [expr { $margin + $height }]]

set report [open $::env(WORK_HOME)/outline.txt w]
puts $report [format "flops %d (counted as scan flops)" $flops]
puts $report [format "cell area %.1f um2" $cell_area]
puts $report [format "macro area %.1f um2" $macro_area]
puts $report [format "core area %.1f um2 at utilization %.2f" $core_area $utilization]
puts $report [format "core %.3f x %.3f um (%.1f um2, %.3f:1)" $width $height \
  [expr { $width * $height }] [expr { $width / $height }]]
puts $report [format "die %.3f x %.3f um" $die_width $die_height]
close $report
utl::info FLW 903 [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" \
  $cell_area $macro_area $width $height]
