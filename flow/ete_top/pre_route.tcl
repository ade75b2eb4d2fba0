# Before global routing: the routing capacity, then the diodes across the slices' edge
source $::env(COMMON_DIR)/route.tcl
source $::env(FLOW_DIR)/slice_diodes.tcl
