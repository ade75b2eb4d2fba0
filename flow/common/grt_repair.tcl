# Repair on global-route parasitics, setup only

# Long nets across the translation macros (the configuration read multiplexer, for one) read up to 0.3 pF
# once routed, where placement saw far less. The flow's own repair at this stage also repairs hold, which
# took nine minutes and left the incremental route congested, so hold stays with the repair after the tree.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper -setup
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
