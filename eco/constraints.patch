diff --git a/constraints/dpd_top.sdc b/constraints/dpd_top.sdc
index 26f1c99..db842a2 100644
--- a/constraints/dpd_top.sdc
+++ b/constraints/dpd_top.sdc
@@ -105,9 +105,12 @@ set_input_delay {*}$core_outside -max $core_scan_budget [get_ports scan_en]
 set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
 
 # The flow alone leaves scan_en free, so that shift paths get hold repair.
-# Its own transitions are timed in neither mode, so they are not repaired.
+# It switches only between shift and capture, so its own paths to every SE
+# pin and to the clock gates are bounded by the shift period. The bound names
+# the port with -through, since OpenSTA drops a -from port exception once the
+# port's input delay has a reference pin.
 if {$::dpd_top_mode eq "flow"} {
-  set_false_path -from [get_ports scan_en]
+  set_max_delay -through [get_ports scan_en] 10000
 }
 
 # Clock crossings
