# dpd_tile clock tree setup

# The clock routes on M4 and above, mostly M5, whose resistance is well
# under the platform's clock wire estimate. Size the tree for M5.
set_wire_rc -clock -layer M5
