source $::env(LAYOUT_SCRIPTS)/clock_report.tcl
source $::env(LAYOUT_SCRIPTS)/plan.tcl

# the grade's setup margin for the repair after the tree
set ::env(SETUP_SLACK_MARGIN) $::env(GRADE_SETUP_MARGIN)

# each register file port is clocked through a gate of its own, which joins the tree only
# once it is built, on a branch that reaches the port ahead of the registers that feed it, so
# that the macro inputs meet hold without delay cells; the gate to pin path stays whole
set ::macro_gate_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  foreach name {rclk wclk} {
    set gate ""
    foreach iterm [[[$inst findITerm $name] getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        set gate [$iterm getInst]
      }
    }
    if { $gate == "" || ![string match ICG* [[$gate getMaster] getName]] } {
      utl::error FLW 960 "[$inst getName]/$name is not driven by a clock gate"
    }
    lappend ::macro_gate_clock_pins [list [$inst getName] $name [$gate getName]]
    [$gate findITerm CLK] disconnect
  }
}
utl::info FLW 961 "[llength $::macro_gate_clock_pins] register file port gates left off the tree"

# the spare flops join the tree only once it is built, each on the nearest leaf of its clock,
# because a few more sinks reshape the small cfg_clk tree (75 sinks gave five leaves of up to
# 25 registers and 13 ps more insertion delay than 67 gave)
set ::spare_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set clock_pin [$inst findITerm CLK]
  if { ![string match spare_* [$inst getName]] || $clock_pin == "NULL" } {
    continue
  }
  set net [$clock_pin getNet]
  set port [[lindex [$net getBTerms] 0] getName]
  lappend ::spare_clock_pins [list [$inst getName] $port]
  $clock_pin disconnect
}
utl::info FLW 954 "[llength $::spare_clock_pins] spare flop clock pins left off the tree"

# every port that meets logic other than buffers gets a buffer of its own; the chain
# ends share a register with functional logic, which the port buffering of placement passes by
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(PORT_BUFFER)]
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [$bterm getName] in {clk cfg_clk} } {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if { ![string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      set bare 1
    }
  }
  if { !$bare } {
    continue
  }
  # the port keeps its own net, whose name sign-off reads as the port, and the logic moves
  # to a new inner net behind the buffer
  set buffer [odb::dbInst_create $block $master port_buffer_$added]
  set inner [odb::dbNet_create $block port_net_$added]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if { [$bterm getIoType] == "INPUT" } {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  lassign [core_box] xl yl xh yh
  $buffer setLocation [to_dbu [expr { min(max([to_um [$box xMin]], $xl), $xh - 1.0) }]] \
    [to_dbu [expr { min(max([to_um [$box yMin]], $yl), $yh - 1.0) }]]
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells [$buffer getName]]
  incr added
}
utl::info FLW 952 "$added ports got a buffer of their own"

# a net left with a port's name after the chains took the port, such as a tie that scan_out
# shared before stitching, is renamed, because sign-off reads a net of that name as the port
set renamed 0
foreach bterm [$block getBTerms] {
  set named [$block findNet [$bterm getName]]
  if { $named != "NULL" && $named != [$bterm getNet] } {
    $named rename "[$bterm getName]_inner"
    incr renamed
  }
}
utl::info FLW 953 "$renamed nets renamed away from port names"
