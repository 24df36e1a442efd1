# every signal pin where release 1.1 has it, so that the abstract is a drop-in
set table [open $::env(GRADE_PIN_TABLE)]
set placed 0
foreach line [split [read $table] "\n"] {
  if { $line == "" || [string match "#*" $line] || [string match "pin,*" $line] } {
    continue
  }
  lassign [split $line ,] name direction edge layer x y order
  if { [[ord::get_db_block] findBTerm $name] == "NULL" } {
    utl::error FLW 970 "pin $name of the table is not a port of the design"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
  incr placed
}
close $table
set ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [lsearch {POWER GROUND} [$bterm getSigType]] < 0 } {
    incr ports
  }
}
if { $placed != $ports } {
  utl::error FLW 971 "$placed pins placed from the table, the design has $ports signal ports"
}
utl::info FLW 972 "$placed pins placed as in release 1.1"
