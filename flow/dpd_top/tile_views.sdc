# dpd_tile clock for its views

# The views are written from the clock alone. A driving cell on clk would
# count into every arc of the view, and the top applies its own derates to
# the tile as to any cell.
create_clock -name clk -period 889 [get_ports clk]
