# Hardened-block views, one corner per session

# With several corners loaded, write_timing_model gives the fast view the slow clock-to-output, which hides
# hold misses at the top. The driving cells stay out, since the model would count them into every arc.
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)

read_db $::env(RESULTS_DIR)/$stage.odb
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl

# From the tree on, clocks are propagated, so the arcs carry the insertion delay; a routed block is timed
# on its wires extracted at the view's corner
set port_drivers 0
if {![string match 3_* $stage]} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)
if {$stage eq "6_final"} {
  source $::env(COMMON_DIR)/extract.tcl
  read_spef [extract_corner 6_final_view $corner]
} else {
  estimate_parasitics -placement
}
report_clock_latency -include_internal_latency > $::env(VIEW_DIR)/$::env(DESIGN_NAME)_${corner}_latency.rpt

write_timing_model $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
