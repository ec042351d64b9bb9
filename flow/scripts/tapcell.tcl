# Well taps and end caps

# Cut the rows around the macros, and drop row pieces too short to hold a tap, so that
# no cell can be placed out of a tap's reach beside a macro.
puts "Cutting rows: halo $::env(MACRO_ROWS_HALO_X) x $::env(MACRO_ROWS_HALO_Y) um, shortest row $::env(SHORT_ROW_UM) um"
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width $::env(SHORT_ROW_UM)
