source $::env(LAYOUT_SCRIPTS)/spares.tcl

# the placement spreads again round the fixed spares, from where it stands, so that the
# cells they cover move by the placer's own measure rather than by legalization
global_placement -incremental -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -routability_driven -timing_driven
estimate_parasitics -placement

source $::env(LAYOUT_SCRIPTS)/scan_stitch.tcl
