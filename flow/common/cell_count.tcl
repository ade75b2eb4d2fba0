# Cell counts of the synthesized netlist

# ABC's buffers go at the floorplan (REMOVE_ABC_BUFFERS), so logic is counted without buffers and ties.
read_db $::env(RESULTS_DIR)/1_synth.odb
set counts {all 0 buffers 0 ties 0 registers 0 macros 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  dict incr counts all
  if {[$master isBlock]} {
    dict incr counts macros
  } elseif {[string match sg13g2_buf_* $name]} {
    dict incr counts buffers
  } elseif {[string match sg13g2_tie* $name]} {
    dict incr counts ties
  } elseif {[regexp {^sg13g2_s?df} $name]} {
    dict incr counts registers
  }
}
set logic [expr {[dict get $counts all] - [dict get $counts buffers] - [dict get $counts ties]}]
set report [open $::env(REPORTS_DIR)/synth_cells.rpt w]
foreach line [list "all [dict get $counts all]" "logic $logic" {*}[lmap key {buffers ties registers macros} {list $key [dict get $counts $key]}]] {
  puts $report [join $line " "]
  puts [join $line " "]
}
close $report
