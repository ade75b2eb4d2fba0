# Translation macros

# The two ways are stacked against the west side at the north end, with a band for the parser and hash along
# the north edge. The upper way is mirrored so that its pins face that band; the lower way's pins face south
# to the compare logic. Their blank edges abut.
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

set height [expr {[[[$block findInst [lindex $ways 0]] getMaster] getHeight] / 1000.0}]
set x [expr {[$core xMin] / 1000.0}]
set upper [expr {[$core yMax] / 1000.0 - $::env(PARSER_BAND) - $height}]
set lower [expr {$upper - $height}]

place_macro -macro_name [lindex $ways 0] -location [list $x $upper] -orientation MX
place_macro -macro_name [lindex $ways 1] -location [list $x $lower] -orientation R0
foreach name $ways {
  [$block findInst $name] setPlacementStatus LOCKED
}
