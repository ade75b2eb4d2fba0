# Cell counts of one stage's database (COUNT_STAGE, the synthesized netlist by default)

# ABC's buffers go at the floorplan (REMOVE_ABC_BUFFERS), so logic is counted without buffers, delay cells,
# ties, antenna diodes and macros.
# Filler cells are left out.
set stage [expr {[info exists ::env(COUNT_STAGE)] ? $::env(COUNT_STAGE) : "1_synth"}]
read_db $::env(RESULTS_DIR)/$stage.odb
set counts {all 0 buffers 0 ties 0 diodes 0 registers 0 macros 0}
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isFiller]} {
    continue
  }
  dict incr counts all
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[regexp {^sg13g2_(buf|dlygate)} $name]} {
    dict incr counts buffers
  } elseif {[string match sg13g2_tie* $name]} {
    dict incr counts ties
  } elseif {[string match sg13g2_antenna* $name]} {
    dict incr counts diodes
  } elseif {[regexp {^sg13g2_s?df} $name]} {
    dict incr counts registers
  }
}
set logic [expr {[dict get $counts all] - [dict get $counts buffers] - [dict get $counts ties] \
  - [dict get $counts diodes] - [dict get $counts macros]}]
set report [open $::env(REPORTS_DIR)/${stage}_cells.rpt w]
set lines [list "all [dict get $counts all]" "logic $logic"]
foreach key {buffers ties diodes registers macros} {
  lappend lines "$key [dict get $counts $key]"
}
lappend lines [format "area_um2 %.0f" $area]
foreach line $lines {
  puts $report [join $line " "]
  puts [join $line " "]
}
close $report
