# dpd_tile port stub

# The top is synthesized against the tile's ports alone. Read as a black box
# by its own sources, the tile keeps its loop parameters on every instance,
# which the netlist reader refuses.
yosys -import
read_liberty -lib $::env(TILE_STUB_LIB)
read_slang -D SYNTHESIS {*}$::env(TILE_STUB_SOURCES) --top dpd_tile
blackbox dpd_tile
select =dpd_tile
write_verilog -selected -blackboxes -noattr $::env(TILE_STUB)
