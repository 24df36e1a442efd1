# rows stop a halo short of each macro, and pieces too short to get a tap are dropped
tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO) \
  -row_min_width $::env(ROW_MIN_WIDTH)
