source $::env(LAYOUT_SCRIPTS)/clock_report.tcl

# the register files join the tree only once it is built, on a branch that reaches them
# ahead of the registers that feed them, so that their inputs meet hold without delay cells
set ::macro_clock_pins {}
foreach inst [macro_cells] {
  foreach name {rclk wclk} {
    set pin [get_pins -of_objects $inst -filter "name == $name"]
    set net [get_nets -of_objects $pin]
    lappend ::macro_clock_pins [get_full_name $pin]
    disconnect_pin [get_full_name $net] $pin
  }
}
utl::info FLW 950 "[llength $::macro_clock_pins] register file clock pins left off the tree"
