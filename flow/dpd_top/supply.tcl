# dpd_top supply pins of new cells

# Join the port, repair and tree buffers added since the power grid to VDD
# and VSS. The flow itself does it only in its final report.
global_connect
