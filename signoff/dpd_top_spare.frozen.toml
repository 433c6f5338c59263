# Written by flow/spare/frozen_table.py from the spare stage's records.
# The rebuilt check holds this copy equal to the one that the stage writes.
[frozen]
start = "build/dpd_top_burst/results/asap7/dpd_top/base/6_final.odb"
keep = ["pins", "outline", "placement", "clock_tree"]
reason = "spare flops, each clocked from the leaf net beside its cluster so that no register pin is left unclocked"
except = [
  "spare_w00c5_flop",  # spare flop on clknet_leaf_93_sequencer_clk
  "spare_w00c6_flop",  # spare flop on clknet_leaf_88_sequencer_clk
  "spare_w01c5_flop",  # spare flop on clknet_leaf_94_sequencer_clk
  "spare_w01c6_flop",  # spare flop on clknet_leaf_78_sequencer_clk
  "spare_w02c5_flop",  # spare flop on clknet_leaf_64_sequencer_clk
  "spare_w02c6_flop",  # spare flop on clknet_leaf_67_sequencer_clk
  "spare_w03c6_flop",  # spare flop on clknet_leaf_64_sequencer_clk
  "spare_w04c1_flop",  # spare flop on clknet_leaf_95_sequencer_clk
  "spare_w04c2_flop",  # spare flop on clknet_leaf_96_sequencer_clk
  "spare_w04c5_flop",  # spare flop on clknet_leaf_52_sequencer_clk
  "spare_w04c6_flop",  # spare flop on clknet_leaf_59_sequencer_clk
  "spare_w05c1_flop",  # spare flop on clknet_leaf_4_sequencer_clk
  "spare_w05c2_flop",  # spare flop on clknet_leaf_5_sequencer_clk
  "spare_w05c5_flop",  # spare flop on clknet_leaf_33_reg_clk
  "spare_w05c6_flop",  # spare flop on clknet_leaf_56_sequencer_clk
  "spare_w06c1_flop",  # spare flop on clknet_leaf_3_reg_clk
  "spare_w06c2_flop",  # spare flop on clknet_leaf_4_reg_clk
  "spare_w06c3_flop",  # spare flop on burst_clock_1_net
  "spare_w06c4_flop",  # spare flop on clknet_leaf_26_reg_clk
  "spare_w06c5_flop",  # spare flop on clknet_leaf_23_reg_clk
  "spare_w06c6_flop",  # spare flop on clknet_leaf_27_reg_clk
  "spare_w07c1_flop",  # spare flop on clknet_leaf_8_reg_clk
  "spare_w07c2_flop",  # spare flop on clknet_leaf_8_reg_clk
  "spare_w07c3_flop",  # spare flop on clknet_leaf_7_sequencer_clk
  "spare_w07c4_flop",  # spare flop on clknet_leaf_22_sequencer_clk
  "spare_w07c5_flop",  # spare flop on clknet_leaf_47_sequencer_clk
  "spare_w07c6_flop",  # spare flop on clknet_leaf_16_reg_clk
  "spare_w08c3_flop",  # spare flop on clknet_leaf_16_sequencer_clk
  "spare_w08c4_flop",  # spare flop on clknet_leaf_14_sequencer_clk
  "spare_w08c5_flop",  # spare flop on clknet_leaf_43_sequencer_clk
  "spare_w09c5_flop",  # spare flop on clknet_leaf_27_sequencer_clk
  "spare_w10c3_flop",  # spare flop on clknet_leaf_13_sequencer_clk
  "spare_w10c4_flop",  # spare flop on clknet_leaf_28_sequencer_clk
  "spare_w10c5_flop",  # spare flop on clknet_leaf_33_sequencer_clk
  "spare_w10c6_flop",  # spare flop on clknet_leaf_35_sequencer_clk
  "spare_w11c3_flop",  # spare flop on clknet_leaf_9_sequencer_clk
  "spare_w11c4_flop",  # spare flop on clknet_leaf_29_sequencer_clk
  "spare_w11c5_flop",  # spare flop on clknet_leaf_30_sequencer_clk
  "spare_w11c6_flop",  # spare flop on clknet_leaf_39_sequencer_clk
  "spare_w12c6_flop",  # spare flop on clknet_leaf_38_sequencer_clk
]

# No start cell moves, changes size or goes, fill aside. Cells added: the
# spares and their ties. Nets rerouted: the 38 leaf nets that take a spare
# flop, the 136 new tie nets, the 123 nets whose wires crossed the
# spares' own metal, the 15 held nets in the way of the spare nets and the
# 70 nets that the clean-up route moved.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 1368

[[goal]]
figure = "nets_rerouted"
max = 382
