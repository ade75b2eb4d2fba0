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

# The 40 um gaps between the two bank columns, beside each bank, stay free of standard cells. Cells placed in
# those pockets could only be reached down the gap, and global routing took a clock net to two registers there
# round the bank on its east side and back over it on Metal5: 2,444 um of wire for 370 um between pins, and
# 482 ps of clock slew at the typical corner (run top-20). The channels between the rows keep their cells.
foreach name $banks index [lsearch -all $banks *] {
  if {$index >= 4} {
    continue
  }
  set west [[$block findInst $name] getBBox]
  set east [[$block findInst [lindex $banks [expr {$index + 4}]]] getBBox]
  odb::dbBlockage_create $block [$west xMax] [$west yMin] [$east xMin] [$west yMax]
}

foreach name [concat $slices $banks] {
  [$block findInst $name] setPlacementStatus LOCKED
}
