# dpd_top clocks for its views

# The views are written from the clocks alone, at the functional periods.
# A driving cell on a clock port would count into every arc of the view.
create_clock -name clk -period 889 [get_ports clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
