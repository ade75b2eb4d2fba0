# After the tree: long clock wires get buffers, port budgets move to the registers' mean clock arrival, then
# repair

# The tree's last level reaches registers that lie far apart: one leaf net of a gated register block ran
# about 700 um and reached its far register at 233 ps of slew at the typical corner, against 150 ps
# (run slice-24). 300 um of wire from a buffer keeps that under about 50 ps.
repair_clock_nets -max_wire_length 300
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
