# Translation macros

# The two ways stand upright side by side against the west side at the north end, under the parser band,
# with their pin edges facing each other across a shared channel: way 0 turned R90 (pins east), way 1 turned
# R270 (pins west). Lying flat and stacked, they took 784 um of the slice's 1064 um width, and every wire
# from the frame input to the rewriter had to cross them on TopMetal1; upright they take 463 um.
set block [ord::get_db_block]
set core [$block getCoreArea]
set ways {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM)} {
    lappend ways [$inst getName]
  }
}
set ways [lsort -dictionary $ways]
if {[llength $ways] != 2} {
  error "macros: expected two $::env(SRAM), found [llength $ways]"
}

# place_macro sizes a turned macro as if it were upright, so the ways are placed through odb
set master [[$block findInst [lindex $ways 0]] getMaster]
set turned_width [$master getHeight]
set turned_height [$master getWidth]
set site 480
set x [$core xMin]
set y [expr {[$core yMax] - round($::env(PARSER_BAND) * 1000) - $turned_height}]
set channel [expr {round($::env(SRAM_CHANNEL) * 1000 / $site) * $site}]
foreach name $ways orientation {R90 R270} {
  set inst [$block findInst $name]
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  set x [expr {(($x + $turned_width + $channel + $site - 1) / $site) * $site}]
}
