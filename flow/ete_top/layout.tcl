# Top floorplan geometry shared by the macro, pin and grid scripts

# Slice 0 is the westmost. The last slice ends at the east core edge, and all four stand SLICE_LIFT above
# the south core edge, which leaves rows under them for the mac ports' buffers; the spine takes the band
# above them. Origins are on the 0.48 um site grid, which place_macro would otherwise snap to. The pitch of
# sixteen strap pitches (1187.84 um) is not a whole number of sites, so slices 1 and 2 stand 0.16 um and
# 0.32 um east of the strap phase, where the top's straps overlap their own.
proc ::slice_width {} {
  return [expr {[[[ord::get_db] findMaster $::env(SLICE)] getWidth] / 1000.0}]
}

proc ::slice_origin {block index count} {
  set core [$block getCoreArea]
  set width [slice_width]
  set pitch [expr {$width + $::env(SLICE_CHANNEL)}]
  set first [expr {[$core xMax] / 1000.0 - $width - ($count - 1) * $pitch}]
  set first [expr {floor($first / 0.48) * 0.48}]
  return [list [expr {$first + $index * $pitch}] [expr {[$core yMin] / 1000.0 + $::env(SLICE_LIFT)}]]
}

proc ::instances_of {block master} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}
