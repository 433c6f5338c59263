# Tap and end cells

# A tap at each row end and every 25 um in a checkerboard keeps each cell
# well within the kit's 30 um of a tap.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME)
