# Each slice's reset pipeline sits over the slice's core_rst_n pin

# The last two reset stages of each slice are found from the slice's core_rst_n: its driving register, that
# register's data source and their shared reset gate. They are placed in the first row above the slice's
# keep-out, centred on the pin, and locked, so the slice's reset input needs only a short wire after the
# register. This is what lets the slice take a small input delay on core_rst_n.
source $::env(FLOW_DIR)/layout.tcl
set block [ord::get_db_block]

proc ::driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "reset_pipe: [$net getName] has no driver"
}

foreach name [instances_of $block $::env(SLICE)] {
  set slice [$block findInst $name]
  set pin [$slice findITerm core_rst_n]
  set last [driver_of [$pin getNet]]
  set first [driver_of [[$last findITerm D] getNet]]
  set gate [driver_of [[$last findITerm RESET_B] getNet]]
  set cells [list $gate $first $last]

  # First row above the slice that spans the pin; rows inside the keep-out are already cut
  lassign [$pin getAvgXY] found pin_x pin_y
  set limit [[$slice getBBox] yMax]
  set best NULL
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $limit && [$box xMin] < $pin_x && [$box xMax] > $pin_x} {
      if {$best eq "NULL" || [$box yMin] < [[$best getBBox] yMin]} {
        set best $row
      }
    }
  }
  if {$best eq "NULL"} {
    error "reset_pipe: no row above $name"
  }

  set site [[$best getSite] getWidth]
  set origin [lindex [$best getOrigin] 0]
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set x [expr {$origin + (($pin_x - $width / 2 - $origin) / $site) * $site}]
  foreach inst $cells {
    $inst setOrient [$best getOrient]
    $inst setLocation $x [[$best getBBox] yMin]
    $inst setPlacementStatus LOCKED
    incr x [[$inst getMaster] getWidth]
  }
  puts "reset_pipe: $name [join [lmap inst $cells {$inst getName}] { }] at row [$best getName]"
}
