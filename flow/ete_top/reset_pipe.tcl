# Spine registers locked over the slices' pins and at the spine's west end

# The last two reset stages of each slice are found from the slice's core_rst_n: its driving register, that
# register's data source and their shared reset gate. The spine registers that drive the membership response
# and the configuration select are found from their pins the same way. Each group is placed in the first row
# above the slice's keep-out, centred on its pin, and locked, so the slice's input needs only a short wire
# after the register. This is what lets the slice take 1.5 ns on core_rst_n and 2.0 ns on the others.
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

proc ::register_on {slice pin_name} {
  set net [[$slice findITerm $pin_name] getNet]
  if {$net eq "NULL"} {
    error "reset_pipe: [$slice getName]/$pin_name is not connected"
  }
  set inst [::driver_of $net]
  if {[$inst findITerm CLK] eq "NULL"} {
    error "reset_pipe: [$slice getName]/$pin_name is driven by [$inst getName], which is no register"
  }
  return $inst
}

set spine_pins {mbr_rsp_member mbr_rsp_untagged mbr_rsp_valid cfg_sel}
foreach name [instances_of $block $::env(SLICE)] {
  set slice [$block findInst $name]

  # Groups of cells, each with the pin it serves
  set last [register_on $slice core_rst_n]
  set first [driver_of [[$last findITerm D] getNet]]
  set gate [driver_of [[$last findITerm RESET_B] getNet]]
  set groups [list [list core_rst_n [list $gate $first $last]]]
  foreach pin_name $spine_pins {
    lappend groups [list $pin_name [list [register_on $slice $pin_name]]]
  }

  # First row above the slice that spans its pins; rows inside the keep-out are already cut
  set wanted {}
  foreach group $groups {
    lassign [[$slice findITerm [lindex $group 0]] getAvgXY] found pin_x pin_y
    lappend wanted [list $pin_x {*}$group]
  }
  set wanted [lsort -integer -index 0 $wanted]
  set west [lindex $wanted 0 0]
  set east [lindex $wanted end 0]
  set limit [[$slice getBBox] yMax]
  set best NULL
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $limit && [$box xMin] < $west && [$box xMax] > $east} {
      if {$best eq "NULL" || [$box yMin] < [[$best getBBox] yMin]} {
        set best $row
      }
    }
  }
  if {$best eq "NULL"} {
    error "reset_pipe: no row above $name"
  }

  # West to east, each group centred on its pin and pushed east of the one before
  set site [[$best getSite] getWidth]
  set origin [lindex [$best getOrigin] 0]
  set free $origin
  foreach entry $wanted {
    lassign $entry pin_x pin_name cells
    set width 0
    foreach inst $cells {
      incr width [[$inst getMaster] getWidth]
    }
    set x [expr {$origin + (($pin_x - $width / 2 - $origin) / $site) * $site}]
    if {$x < $free} {
      set x $free
    }
    set centre [expr {($x + $width / 2 - $pin_x) / 1000.0}]
    foreach inst $cells {
      $inst setOrient [$best getOrient]
      $inst setLocation $x [[$best getBBox] yMin]
      $inst setPlacementStatus LOCKED
      incr x [[$inst getMaster] getWidth]
    }
    # Two free sites after each group, since repair may size a locked register up
    set free [expr {$x + 2 * $site}]
    puts "reset_pipe: $name/$pin_name [join [lmap inst $cells {$inst getName}] { }] at row [$best getName],\
      centre $centre um from the pin"
  }
}

# Receiving registers at the spine's west end
# The registers that take the slices' membership requests and counter events sit where the spine meets the
# top block, so each long haul from a slice is in the slice's own cycle (its output budget gives the top 5.5 ns
# for the wire) and the arbiter and the counters get a whole cycle for their logic. Left to the placer, they sat
# beside their slices, and the wire back to the arbiter and the counters failed setup at global route.
# They are packed from the spine's west end towards the west, row by row, and locked.
set slices [lmap name [instances_of $block $::env(SLICE)] {$block findInst $name}]
set receivers {}
foreach slice $slices {
  foreach iterm [$slice getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {![regexp {^(mbr_req|evt)_} [[$iterm getMTerm] getName]]} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D" && [$inst findITerm CLK] ne "NULL"} {
        lappend receivers $inst
      }
    }
  }
}

set east [[[lindex $slices 0] getBBox] xMin]
set width [expr {round($::env(RECEIVE_BLOCK_WIDTH) * 1000)}]
set west [expr {$east - $width}]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] <= $west && [$box xMax] >= $east && [$box yMin] >= [[[lindex $slices 0] getBBox] yMax]} {
    lappend rows [list [$box yMin] $row]
  }
}
set rows [lsort -integer -decreasing -index 0 $rows]
set index 0
set x $east
foreach inst $receivers {
  set cell_width [[$inst getMaster] getWidth]
  if {$x - $cell_width < $west} {
    incr index
    set x $east
  }
  if {$index >= [llength $rows]} {
    error "reset_pipe: the receiving registers do not fit in $::env(RECEIVE_BLOCK_WIDTH) um at the spine's west end"
  }
  set row [lindex $rows $index 1]
  set site [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set x [expr {$origin + (($x - $cell_width - $origin) / $site) * $site}]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus LOCKED
  set x [expr {$x - 2 * $site}]
}
puts "reset_pipe: [llength $receivers] receiving registers in [expr {$index + 1}] rows west of x = [expr {$east / 1000.0}] um"
