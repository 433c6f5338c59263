# Setup repair after placement

# Repair a fifth of the failing endpoints, the worst first, before the tree
# adds its own latency. The rest are repaired once the tree is built.
estimate_parasitics -placement
repair_timing -setup -repair_tns 20 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_wns
report_tns

# join the new buffers to the supplies
global_connect
