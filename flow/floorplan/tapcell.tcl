# TAPS AND END CAPS
# Rows shorter than 14 um get no tap, so the floorplans leave none beside a
# macro; -row_min_width drops any such sliver instead of leaving it untapped.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 14
