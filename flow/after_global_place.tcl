source $::env(LAYOUT_SCRIPTS)/spares.tcl
source $::env(LAYOUT_SCRIPTS)/scan_stitch.tcl
