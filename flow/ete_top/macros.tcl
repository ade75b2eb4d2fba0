# Top macros: the four slices under the spine, the eight membership banks in the top block

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / 1000.0}]
set core_right [expr {[$core xMax] / 1000.0}]
set core_bottom [expr {[$core yMin] / 1000.0}]
set core_top [expr {[$core yMax] / 1000.0}]

# Slices
source $::env(FLOW_DIR)/layout.tcl
set slices [instances_of $block $::env(SLICE)]
set index 0
foreach name $slices {
  place_macro -macro_name $name -location [slice_origin $block $index [llength $slices]] -orientation R0
  incr index
}

# Membership banks
# Two columns of four against the west core edge. Rows pair up across a shared channel: the lower bank of a
# pair is mirrored so its pins face up, the upper one is upright with its pins down. The band between the
# pairs holds the APB slave, registers and counters, in line with the west pins; the arbiter and crossbar
# take the strip east of the columns.
set banks [instances_of $block $::env(SRAM)]
set master [[$block findInst [lindex $banks 0]] getMaster]
set width [expr {[$master getWidth] / 1000.0}]
set height [expr {[$master getHeight] / 1000.0}]
set channel $::env(BANK_CHANNEL)
set rows [list $core_bottom [expr {$core_bottom + $height + $channel}] \
               [expr {$core_top - 2 * $height - $channel}] [expr {$core_top - $height}]]
set orientations {MX R0 MX R0}
set index 0
foreach name $banks {
  set column [expr {$index / 4}]
  set row [expr {$index % 4}]
  set x [expr {$core_left + $column * ($width + $::env(BANK_COLUMN_GAP))}]
  place_macro -macro_name $name -location [list $x [lindex $rows $row]] -orientation [lindex $orientations $row]
  incr index
}

foreach name [concat $slices $banks] {
  [$block findInst $name] setPlacementStatus LOCKED
}
