# Before global routing: the routing capacity, then the diodes across the slices' edge
source $::env(COMMON_DIR)/route.tcl

# The top's congestion is horizontal, in the spine over the slices' pins and in the crossbar beside the upper
# banks (run top-15: overflow of 1 or 2 on gcells of 20 tracks), so Metal3 gives more of its tracks than in
# the slice
set_global_routing_layer_adjustment Metal3 $::env(GRT_METAL3_ADJUSTMENT)
# The last repair sources this hook as well, and places its diodes after its own repairs (ECO_POST_REPAIR_TCL)
if {![info exists ::eco_hook]} {
  source $::env(FLOW_DIR)/slice_diodes.tcl
}
