# metal-only change on the routed database: connect the spares of the patch, then route the
# changed nets alone, with every other net held as fixed shapes
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set out $::env(ECO_OUT)
set_thread_count $::env(ECO_THREADS)

proc find_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if { $inst == "NULL" } {
    error "ECO: no instance $name"
  }
  return $inst
}

# the patch
set patch [open $::env(ECO_PATCH)]
gets $patch
set rows {}
while { [gets $patch line] >= 0 } {
  if { [string trim $line] != "" } {
    lappend rows [lrange [split $line ,] 0 2]
  }
}
close $patch

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}

# each pin leaves its net, a spare input its tie, and joins the net of the patch
set changed {}
set created {}
foreach row $rows {
  lassign $row name pin net_name
  set inst [find_inst $name]
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    error "ECO: no pin $pin on $name"
  }
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if { $old != "NULL" } {
    $old setDoNotTouch 0
    dict set changed [$old getName] 1
    $iterm disconnect
  }
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $net_name]
    lappend created $net_name
  }
  $iterm connect $net
  dict set changed $net_name 1
}

# spares stay held against sizing and removal
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}

# a changed net has one driver, and a net left without loads other than its driver is open
set report [open $out/eco_nets.txt w]
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      incr drivers
    } else {
      incr loads
    }
  }
  incr loads [llength [$net getBTerms]]
  puts $report "$name drivers $drivers loads $loads"
  if { $drivers != 1 && [llength [$net getBTerms]] == 0 } {
    error "ECO: net $name has $drivers drivers"
  }
}
close $report

foreach inst [$block getInsts] {
  set now "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  if { ![dict exists $masters [$inst getName]] || [dict get $masters [$inst getName]] != $now } {
    error "ECO: instance [$inst getName] was added, resized or moved"
  }
}
if { [llength [$block getInsts]] != [dict size $masters] } {
  error "ECO: the instance count changed"
}

write_verilog $out/eco_netlist.v

# held nets: their wires become fixed shapes of special nets, which the router leaves alone
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire == "NULL" || [$net isSpecial] } {
    continue
  }
  if { [dict exists $changed [$net getName]] } {
    odb::dbWire_destroy $wire
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via == "NULL" } {
        error "ECO: net [$net getName] has a via that is not the technology's"
      }
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr { [$shape xMin] - [$box xMin] }] \
        [expr { [$shape yMin] - [$box yMin] }] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "ECO: [dict size $changed] nets to route, [llength $created] of them new, $held held"

set_routing_layers -signal $::env(ECO_LAYERS)
global_route -verbose
lassign [split $::env(ECO_LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $out/eco_route_drc.rpt \
  -verbose 1

set unrouted 0
foreach name [dict keys $changed] {
  if { [[$block findNet $name] getWire] == "NULL" } {
    puts "ECO: $name has no wire"
    incr unrouted
  }
}
if { $unrouted > 0 } {
  error "ECO: $unrouted changed nets are not routed"
}

set list [open $out/eco_changed_nets.txt w]
puts $list [join [lsort [dict keys $changed]] \n]
close $list
write_def $out/eco_scratch.def
