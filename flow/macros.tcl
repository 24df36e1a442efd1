source $::env(LAYOUT_SCRIPTS)/plan.tcl

lassign [core_box] xl yl xh yh
lassign [lane_band] west east
set halo $::env(MACRO_HALO)

# the register files' pins lie on M4 tracks once a macro's y is a whole number of M4 pitches
proc track_y { y direction } {
  set steps [expr { $y / 0.048 }]
  set steps [expr { $direction == "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6) }]
  return [format %.3f [expr { $steps * 0.048 }]]
}

# an M5 track through a pin draws the router's via into the macro's own supply stripes,
# so the pin edge goes midway between two M5 tracks
proc clear_x { inst x orient } {
  set width [to_um [[$inst getMaster] getWidth]]
  set pin [expr { $orient == "MY" ? $x + $width - 0.012 : $x + 0.012 }]
  set shift [expr { fmod(0.024 - fmod($pin - 0.012, 0.048) + 0.096, 0.048) }]
  lassign [core_box] xl yl xh yh
  if { $shift > 0.024 && $x + $shift - 0.048 >= $xl || $x + $shift + $width > $xh } {
    set shift [expr { $shift - 0.048 }]
  }
  return [format %.3f [expr { $x + $shift }]]
}

proc put_macro { inst x y orient } {
  set x [clear_x $inst $x $orient]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  $inst setHalo [to_dbu $::env(MACRO_HALO)] [to_dbu $::env(MACRO_HALO)] \
    [to_dbu $::env(MACRO_HALO)] [to_dbu $::env(MACRO_HALO)]
}

# north row: posterior macro m above lanes 8m to 8m+7, flush with the top edge
set items {}
set index 0
foreach inst [posterior_macros] {
  set first [expr { 8 * $index }]
  set last [expr { min($first + 7, 80) }]
  lappend items [list $inst [lanes_x $first $last]]
  incr index
}
foreach entry [row_layout $items $west $east] {
  lassign $entry inst x orient
  set y [track_y [expr { $yh - [to_um [[$inst getMaster] getHeight]] }] down]
  put_macro $inst $x $y $orient
}

# south row, east end: the survivor pair in the corner
set survivors [survivor_macros]
set width [to_um [[[lindex $survivors 0] getMaster] getWidth]]
put_macro [lindex $survivors 1] [snap [expr { $xh - $width }] 0.054] [track_y $yl up] R0
put_macro [lindex $survivors 0] \
  [snap [expr { $xh - 2 * $width - $::env(PIN_CHANNEL) }] 0.054] [track_y $yl up] MY
set survivor_west [expr { $xh - 2 * $width - $::env(PIN_CHANNEL) }]

# south row: check macro g below lanes 10g to 10g+9 (the last one also lane 80)
set items {}
set index 0
foreach inst [check_macros] {
  set first [expr { 10 * $index }]
  set last [expr { $index == 7 ? 80 : $first + 9 }]
  lappend items [list $inst [lanes_x $first $last]]
  incr index
}
set row_east [expr { min($east, $survivor_west - 2 * $halo) }]
foreach entry [row_layout $items $west $row_east] {
  lassign $entry inst x orient
  put_macro $inst $x [track_y $yl up] $orient
}

# west band: the staging macros above and below the llr_ pins, pins facing east
lassign [west_pin_span] pin_low pin_high
set staging [staging_macros]
set height [to_um [[[lindex $staging 0] getMaster] getHeight]]
put_macro [lindex $staging 0] $xl [track_y [expr { $pin_high + $halo }] up] MY
put_macro [lindex $staging 1] $xl [track_y [expr { $pin_low - $halo - $height }] down] MY

foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lassign [$inst getLocation] x y
    utl::info FLW 920 [format "macro %s at %.3f %.3f %s" [$inst getName] [to_um $x] [to_um $y] \
      [$inst getOrient]]
  }
}
