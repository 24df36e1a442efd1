set top $::env(TRIAL_TOP)
set out $::env(TRIAL_OUT)

foreach lef $::env(TRIAL_LEFS) {
  read_lef $lef
}
read_liberty $::env(TRIAL_BLOCK_LIB)
read_verilog $::env(TRIAL_NETLIST)
link_design $top

# die: the block with a margin on every side. The margin is a multiple of 8.64 um, so
# that every track pitch, the row height and the site width of the block carry on at the top.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set instance [$block findInst $::env(TRIAL_INSTANCE)]
set master [$instance getMaster]
set margin $::env(TRIAL_MARGIN)
set block_width [expr { [$master getWidth] / double($dbu) }]
set block_height [expr { [$master getHeight] / double($dbu) }]
set width [expr { $block_width + 2 * $margin }]
set height [expr { $block_height + 2 * $margin }]
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr { $width - $margin }] [expr { $height - $margin }]] \
  -site $::env(TRIAL_SITE)
source $::env(TRIAL_TRACKS)

# block
place_inst -name [$instance getName] -location [list $margin $margin] -orientation R0 -status FIRM
utl::info FLW 960 [format "die %.3f x %.3f um, %s at %.3f %.3f" $width $height [$instance getName] $margin $margin]

# top ports opposite the block pins, on the same layer and edge
set placed 0
foreach iterm [$instance getITerms] {
  if { [$iterm getSigType] != "SIGNAL" && [$iterm getSigType] != "CLOCK" } {
    continue
  }
  set net [$iterm getNet]
  if { $net == "NULL" } {
    error "trial: block pin [[$iterm getMTerm] getName] is not connected"
  }
  set bterms [$net getBTerms]
  if { [llength $bterms] != 1 } {
    error "trial: net [$net getName] has [llength $bterms] ports"
  }
  set mpin [lindex [[$iterm getMTerm] getMPins] 0]
  set shape [lindex [$mpin getGeometry] 0]
  set layer [[$shape getTechLayer] getName]
  lassign [$instance getOrigin] origin_x origin_y
  set x1 [expr { ([$shape xMin] + $origin_x) / double($dbu) }]
  set y1 [expr { ([$shape yMin] + $origin_y) / double($dbu) }]
  set x2 [expr { ([$shape xMax] + $origin_x) / double($dbu) }]
  set y2 [expr { ([$shape yMax] + $origin_y) / double($dbu) }]
  set size [list [expr { $x2 - $x1 }] [expr { $y2 - $y1 }]]
  set x [expr { ($x1 + $x2) / 2 }]
  set y [expr { ($y1 + $y2) / 2 }]
  if { abs($x1 - $margin) < 1e-6 } {
    set x [expr { ($x2 - $x1) / 2 }]
  } elseif { abs($x2 - $margin - $block_width) < 1e-6 } {
    set x [expr { $width - ($x2 - $x1) / 2 }]
  } elseif { abs($y2 - $margin - $block_height) < 1e-6 } {
    set y [expr { $height - ($y2 - $y1) / 2 }]
  } elseif { abs($y1 - $margin) < 1e-6 } {
    set y [expr { ($y2 - $y1) / 2 }]
  } else {
    error "trial: block pin [[$iterm getMTerm] getName] is not at an edge"
  }
  place_pin -pin_name [[lindex $bterms 0] getName] -layer $layer -location [list $x $y] -pin_size $size
  incr placed
}
utl::info FLW 961 "$placed top ports placed opposite the block pins"

# power: Pad straps across the die drop V9 vias onto the block's M9 straps. The offset keeps
# every Pad strap clear of the ends of the M9 straps, where OpenROAD's grid builder dropped the vias.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins Pad
add_pdn_stripe -grid top -layer Pad -width 2.0 -spacing 2.0 -pitch 10.8 -offset 5.4 -extend_to_boundary
define_pdn_grid -name block -macro -instances [$instance getName] -voltage_domains CORE
add_pdn_connect -grid block -layers {M9 Pad}
pdngen

set power_faults 0
foreach supply {VDD VSS} {
  if { [catch { check_power_grid -net $supply -error_file $out/power_$supply.rpt } message] } {
    utl::warn FLW 962 "power grid $supply: $message"
    incr power_faults
  }
}

# signal routing on M2 to M7
set_routing_layers -signal M2-M7
global_route
detailed_route -output_drc $out/route_drc.rpt

write_def $out/$top.def
write_db $out/$top.odb

# markers of the router's report
if { ![file readable $out/route_drc.rpt] } {
  error "trial: no router report $out/route_drc.rpt"
}
set report [open $out/route_drc.rpt]
set text [read $report]
close $report
set markers [regexp -all -line {^\s*violation type:} $text]
if { $markers == 0 && [string trim $text] != "" } {
  error "trial: unread router report $out/route_drc.rpt"
}

# nets without wire
set nets 0
set unrouted 0
foreach net [$block getNets] {
  if { [$net getSigType] != "SIGNAL" && [$net getSigType] != "CLOCK" } {
    continue
  }
  incr nets
  if { [$net getWire] == "NULL" } {
    incr unrouted
  }
}

puts "trial: signal nets $nets"
puts "trial: drc markers $markers"
puts "trial: unrouted nets $unrouted"
puts "trial: power grid faults $power_faults"
if { $markers > 0 || $unrouted > 0 || $power_faults > 0 } {
  error "trial: layout FAIL"
}
puts "trial: layout PASS"
