# Tap cells of the detector slice

# Cut the rows at the macros and drop the short ones
# The 10 um channels between macro columns keep no rows, because a row there would be
# too short for a tap and its cells would block the macros' pins.
tapcell \
  -distance 14 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x 2 \
  -halo_width_y 2 \
  -row_min_width 14
