# Design-rule repair on global-route parasitics, then antenna repair

# Long nets across the translation macros (the configuration read multiplexer, for one) read up to 0.3 pF
# once routed, where placement saw far less, and missed setup by 1.5 ns on their slew alone. Only design
# rules are repaired here. A setup repair after it gained 0.06 ns and left the incremental route congested,
# and the flow's own repair also spent nine minutes on hold, which stays with the repair after the tree.
# Routed nets at the SRAM pins came out up to 65% over the capacitance and 40% over the slew that this repair
# had seen, so it keeps 20% in hand. The same margins at placement added 770 buffers, and the slice's global
# route then overflowed over the macros.
# A design whose routing has room (GRT_REPAIR_BUFFERS = 1: the top) may also buffer here, and repair setup
# on these parasitics (GRT_REPAIR_SETUP = 1). The top's long spine nets were left on two-input gates at placement,
# and one drove 325 fF at 1.5 ns of slew into a configuration select (run top-13), while the last repair may only
# resize.
set cap_margin [expr {[env_var_exists_and_non_empty GRT_CAP_MARGIN] ? $::env(GRT_CAP_MARGIN) : 20}]
set slew_margin [expr {[env_var_exists_and_non_empty GRT_SLEW_MARGIN] ? $::env(GRT_SLEW_MARGIN) : 20}]
estimate_parasitics -global_routing
global_route -start_incremental
if {[env_var_equals GRT_REPAIR_BUFFERS 1]} {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
} else {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin -match_cell_footprint -verbose
}
if {[env_var_equals GRT_REPAIR_SETUP 1]} {
  repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 100 -verbose
}
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Antennas after the last change of placement, as the flow does. Its own antenna step comes before this
# hook, where repair_design then fails on the diodes' nets (EST-0104), so that step is skipped.
repair_antennas -iterations 5
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
