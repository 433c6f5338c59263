--- a/scripts/own/scan.sh
+++ b/scripts/own/scan.sh
@@ -41,9 +41,18 @@
   grep -v -E '^\s*(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* ' "$out/${name}_raw.v" > "$out/$name.v"
 }
 
+# Count the scan flops of a netlist. Spare flops (spare_*) are in no chain
+# and are left out of the count.
+scan_flops() {
+  local spares
+  spares=$(grep -c -E '^\s*SDFH\S*\s+spare_' "$1")
+  say "$spares spare flops of $(basename "$1") left out of the count" >&2
+  echo $(( $(grep -c -E '^\s*SDFH' "$1") - spares ))
+}
+
 netlist "$tile_input" tile
 netlists=("$out/tile.v")
-flops=$(grep -c -E '^\s*SDFH' "$out/tile.v")
+flops=$(scan_flops "$out/tile.v")
 chains=8
 bench=own_scan_tile_tb
 models=()
@@ -52,7 +61,7 @@
   netlists+=("$out/top.v")
   grep -q -E '^\s*dpd_tile\s' "$out/top.v" || die "top netlist has no dpd_tile instance"
   copies=$(grep -c -E '^\s*dpd_tile\s' "$out/top.v")
-  flops=$((copies * flops + $(grep -c -E '^\s*SDFH' "$out/top.v")))
+  flops=$((copies * flops + $(scan_flops "$out/top.v")))
   chains=10
   bench=own_scan_top_tb
   models=("$DPD_ROOT/rtl/models/fakeram7_64x256.sv" "$KIT/verilog/fakeram_256x64.v")
