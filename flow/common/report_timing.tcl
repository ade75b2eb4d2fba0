# Timing at placement: slow corner, every sign-off mode, placement parasitics

# Each mode is read in a fresh session, so that one mode's case analysis never leaks into the next. The
# session fails on an unconstrained endpoint or on a constraint that names nothing.
set design $::env(DESIGN_NAME)
set stage [expr {[info exists ::env(TIMING_STAGE)] ? $::env(TIMING_STAGE) : "3_place"}]
set mode $::env(TIMING_MODE)

read_db $::env(RESULTS_DIR)/$stage.odb
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl

sta::redirect_string_begin
read_sdc sdc/${design}_$mode.sdc
set sdc_log [sta::redirect_string_end]
puts $sdc_log
estimate_parasitics -placement

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_log [sta::redirect_string_end]
puts $setup_log

set report [open $::env(REPORTS_DIR)/${stage}_timing_$mode.rpt w]
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set line [format "%s %s %s: setup WNS %.3f ns, TNS %.1f ns, hold WNS %.3f ns" $design $stage $mode \
  [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
puts $report $line
puts $line
close $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} \
  -format full_clock_expanded > $::env(REPORTS_DIR)/${stage}_paths_$mode.rpt
report_checks -path_delay min -group_path_count 5 > $::env(REPORTS_DIR)/${stage}_hold_$mode.rpt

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
