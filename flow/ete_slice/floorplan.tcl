# Slice floorplan additions: scan replacement ahead of the grid
source $::env(COMMON_DIR)/scan_replace.tcl
