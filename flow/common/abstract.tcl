# Hardened-block views from the placed database, one corner per session

# With several corners loaded, write_timing_model gives the fast view the slow clock-to-output, which hides
# hold misses at the top. The driving cells stay out, since the model would count them into every arc.
set corner $::env(VIEW_CORNER)
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "3_place"}]

read_db $::env(RESULTS_DIR)/$stage.odb
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
set port_drivers 0
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

write_timing_model $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
