# Written by flow/spare/frozen_table.py from the spare stage's records.
# The rebuilt check holds this copy equal to the one that the stage writes.
[frozen]
start = "build/dpd_tile/results/asap7/dpd_tile/base/6_final.odb"
keep = ["pins", "outline", "placement", "clock_tree"]
reason = "spare flops, each clocked from the leaf net beside its cluster so that no register pin is left unclocked"
except = [
  "spare_r00c0_flop",  # spare flop on clknet_leaf_476_gated_clk
  "spare_r00c1_flop",  # spare flop on clknet_leaf_461_gated_clk
  "spare_r00c2_flop",  # spare flop on clknet_leaf_400_gated_clk
  "spare_r00c3_flop",  # spare flop on clknet_leaf_393_gated_clk
  "spare_r00c4_flop",  # spare flop on clknet_leaf_373_gated_clk
  "spare_r01c0_flop",  # spare flop on clknet_leaf_478_gated_clk
  "spare_r01c1_flop",  # spare flop on clknet_leaf_463_gated_clk
  "spare_r01c2_flop",  # spare flop on clknet_leaf_401_gated_clk
  "spare_r01c3_flop",  # spare flop on clknet_leaf_392_gated_clk
  "spare_r01c4_flop",  # spare flop on clknet_leaf_369_gated_clk
  "spare_r02c0_flop",  # spare flop on clknet_leaf_10_gated_clk
  "spare_r02c1_flop",  # spare flop on clknet_leaf_468_gated_clk
  "spare_r02c2_flop",  # spare flop on clknet_leaf_404_gated_clk
  "spare_r02c3_flop",  # spare flop on clknet_leaf_388_gated_clk
  "spare_r02c4_flop",  # spare flop on clknet_leaf_361_gated_clk
  "spare_r03c0_flop",  # spare flop on clknet_leaf_29_gated_clk
  "spare_r03c1_flop",  # spare flop on clknet_leaf_439_gated_clk
  "spare_r03c2_flop",  # spare flop on clknet_leaf_447_gated_clk
  "spare_r03c3_flop",  # spare flop on clknet_leaf_412_gated_clk
  "spare_r03c4_flop",  # spare flop on clknet_leaf_353_gated_clk
  "spare_r04c0_flop",  # spare flop on clknet_leaf_36_gated_clk
  "spare_r04c1_flop",  # spare flop on clknet_leaf_68_gated_clk
  "spare_r04c2_flop",  # spare flop on clknet_leaf_420_gated_clk
  "spare_r04c3_flop",  # spare flop on clknet_leaf_330_gated_clk
  "spare_r04c4_flop",  # spare flop on clknet_leaf_348_gated_clk
  "spare_r05c0_flop",  # spare flop on clknet_leaf_47_gated_clk
  "spare_r05c1_flop",  # spare flop on clknet_leaf_70_gated_clk
  "spare_r05c2_flop",  # spare flop on clknet_leaf_424_gated_clk
  "spare_r05c3_flop",  # spare flop on clknet_leaf_325_gated_clk
  "spare_r05c4_flop",  # spare flop on clknet_leaf_340_gated_clk
  "spare_r06c0_flop",  # spare flop on clknet_leaf_107_gated_clk
  "spare_r06c1_flop",  # spare flop on clknet_leaf_72_gated_clk
  "spare_r06c2_flop",  # spare flop on clknet_leaf_317_gated_clk
  "spare_r06c3_flop",  # spare flop on clknet_leaf_323_gated_clk
  "spare_r06c4_flop",  # spare flop on clknet_leaf_342_gated_clk
  "spare_r07c0_flop",  # spare flop on clknet_leaf_112_gated_clk
  "spare_r07c1_flop",  # spare flop on clknet_leaf_88_gated_clk
  "spare_r07c2_flop",  # spare flop on clknet_leaf_210_gated_clk
  "spare_r07c3_flop",  # spare flop on clknet_leaf_308_gated_clk
  "spare_r07c4_flop",  # spare flop on clknet_leaf_295_gated_clk
  "spare_r08c0_flop",  # spare flop on clknet_leaf_115_gated_clk
  "spare_r08c1_flop",  # spare flop on clknet_leaf_90_gated_clk
  "spare_r08c2_flop",  # spare flop on clknet_leaf_213_gated_clk
  "spare_r08c3_flop",  # spare flop on clknet_leaf_305_gated_clk
  "spare_r08c4_flop",  # spare flop on clknet_leaf_287_gated_clk
  "spare_r09c0_flop",  # spare flop on clknet_leaf_123_gated_clk
  "spare_r09c1_flop",  # spare flop on clknet_leaf_196_gated_clk
  "spare_r09c2_flop",  # spare flop on clknet_leaf_215_gated_clk
  "spare_r09c3_flop",  # spare flop on clknet_leaf_223_gated_clk
  "spare_r09c4_flop",  # spare flop on clknet_leaf_282_gated_clk
  "spare_r10c0_flop",  # spare flop on clknet_leaf_145_gated_clk
  "spare_r10c1_flop",  # spare flop on clknet_leaf_169_gated_clk
  "spare_r10c2_flop",  # spare flop on clknet_leaf_230_gated_clk
  "spare_r10c3_flop",  # spare flop on clknet_leaf_249_gated_clk
  "spare_r10c4_flop",  # spare flop on clknet_leaf_273_gated_clk
  "spare_r11c0_flop",  # spare flop on clknet_leaf_154_gated_clk
  "spare_r11c1_flop",  # spare flop on clknet_leaf_174_gated_clk
  "spare_r11c2_flop",  # spare flop on clknet_leaf_235_gated_clk
  "spare_r11c3_flop",  # spare flop on clknet_leaf_248_gated_clk
  "spare_r11c4_flop",  # spare flop on clknet_leaf_265_gated_clk
  "spare_r12c0_flop",  # spare flop on clknet_leaf_156_gated_clk
  "spare_r12c1_flop",  # spare flop on clknet_leaf_177_gated_clk
  "spare_r12c2_flop",  # spare flop on clknet_leaf_236_gated_clk
  "spare_r12c3_flop",  # spare flop on clknet_leaf_242_gated_clk
  "spare_r12c4_flop",  # spare flop on clknet_leaf_260_gated_clk
]

# No start cell moves, changes size or goes, fill aside. Cells added: the
# spares and their ties. Nets rerouted: the 65 leaf nets that take a spare
# flop, the 65 new tie nets, the 420 nets whose wires crossed the
# spares' own metal, the 10 held nets in the way of the spare nets and the
# 244 nets that the clean-up route moved.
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
max = 780

[[goal]]
figure = "nets_rerouted"
max = 804
