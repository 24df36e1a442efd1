# netlist and DEF of the placement, for the equivalence check and the early sign-off checks
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(RESULTS_DIR)/3_place.v
write_def $::env(RESULTS_DIR)/3_place.def
