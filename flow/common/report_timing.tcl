# Timing of one stage in one sign-off mode: setup at the slow corner, hold at the fast one

# Each mode is read in a fresh session, so that one mode's case analysis never leaks into the next. The
# session fails on an unconstrained endpoint or on a constraint that names nothing. Placed stages have ideal
# clocks and placement parasitics; from the tree on, clocks are propagated, and the final database is read
# with its extracted parasitics.
set design $::env(DESIGN_NAME)
set stage [expr {[info exists ::env(TIMING_STAGE)] ? $::env(TIMING_STAGE) : "3_place"}]
set mode $::env(TIMING_MODE)

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(COMMON_DIR)/layer_rc.tcl

if {![string match 3_* $stage]} {
  set ::clock_tree_built 1
}
sta::redirect_string_begin
read_sdc sdc/${design}_$mode.sdc
set sdc_log [sta::redirect_string_end]
puts $sdc_log
if {$stage eq "6_final"} {
  source $::env(COMMON_DIR)/extract.tcl
  foreach corner {slow fast} {
    read_spef -corner $corner [extract_corner 6_final_timing $corner]
  }
} else {
  estimate_parasitics -placement
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_log [sta::redirect_string_end]
puts $setup_log

set report [open $::env(REPORTS_DIR)/${stage}_timing_$mode.rpt w]
set line [format "%s %s %s: setup WNS %.3f ns, TNS %.1f ns (slow), hold WNS %.3f ns, TNS %.1f ns (fast)" \
  $design $stage $mode [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
  [sta::worst_slack -corner fast -min] [sta::total_negative_slack -corner fast -min]]
puts $report $line
puts $line
close $report
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} \
  -format full_clock_expanded > $::env(REPORTS_DIR)/${stage}_paths_$mode.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/${stage}_hold_$mode.rpt

set faults 0
if {[regexp -nocase {not found|no objects|matched nothing} $sdc_log]} {
  puts "ERROR: the $mode constraints name something that does not exist"
  incr faults
}
if {[regexp -nocase {unconstrained endpoint|no clock|unclocked|combinational loop} $setup_log]} {
  puts "ERROR: check_setup finds unconstrained or unclocked logic in $mode"
  incr faults
}
if {$faults} {
  exit 1
}
