source $::env(LAYOUT_SCRIPTS)/plan.tcl

# every flop becomes its scan twin, with SE on scan_en and SI left for the stitch
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable == "NULL" } {
  utl::error FLW 910 "scan_en has no net"
}

set flops {}
foreach inst [$block getInsts] {
  if { [scan_twin [[$inst getMaster] getName]] != "" } {
    lappend flops $inst
  }
}

set swapped 0
set inverted 0
foreach inst $flops {
  set name [$inst getName]
  set twin [$db findMaster [scan_twin [[$inst getMaster] getName]]]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] == "SIGNAL" } {
      dict set pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]

  dict for {pin net} $pins {
    if { $pin == "Q" } {
      # the twin has only QN, so an inverter restores Q
      set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] ${name}_q]
      set inner [odb::dbNet_create $block ${name}_qn]
      [$scan_flop findITerm QN] connect $inner
      [$inverter findITerm A] connect $inner
      [$inverter findITerm Y] connect $net
      incr inverted
    } else {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

utl::info FLW 911 "scan flops: $swapped swapped, $inverted of them with an inverter on Q"
