# dpd_top tap and end cells

# Rows run up to every macro with no halo. The tile keeps its own 1.08 um
# margin, and the strips and channels are only a few rows wide.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 0 \
  -halo_width_y 0
