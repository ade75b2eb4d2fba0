# After the tree: long clock wires get buffers where CLOCK_WIRE_LIMIT is set, port budgets move to the
# registers' mean clock arrival, then repair

# The tree's last level reaches registers that lie far apart: one leaf net of a gated register block ran
# about 700 um and reached its far register at 233 ps of slew at the typical corner, against 150 ps
# (run slice-24). 300 um of wire from a buffer keeps that under about 50 ps, but the buffers come after the
# tree's balancing and cost port skew (run slice-26).
if {[env_var_exists_and_non_empty CLOCK_WIRE_LIMIT]} {
  repair_clock_nets -max_wire_length $::env(CLOCK_WIRE_LIMIT)
}
if {[env_var_equals MACRO_CLOCK_EARLY 1]} {
  source $::env(COMMON_DIR)/macro_clock.tcl
}
if {[env_var_exists_and_non_empty CLOCK_LEAF_CELLS] && ![info exists ::clock_sizes_done]} {
  source $::env(COMMON_DIR)/clock_sizes.tcl
  set ::clock_sizes_done 1
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
if {[env_var_equals HOLD_PORT_FOLD 1]} {
  source $::env(COMMON_DIR)/hold_ports.tcl
}
detailed_placement
