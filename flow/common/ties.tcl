# Tie cells shared by nearby pins

# The floorplan gives every tied pin its own tie cell, which is one per reset pin of every reset-less flop. Once
# placed, the pins of each tie kind are taken in a serpentine over rows of tie_row_height and cut into groups of
# up to TIE_FANOUT (the kit's fanout limit), each driven by one tie cell at the group's centre. Nets that reach a
# port keep their own cell.
set block [ord::get_db_block]
set tie_row_height 12.0
set tie_fanout $::env(TIE_FANOUT)

foreach {master_name port} $::env(TIE_CELLS) {
  set ties {}
  set loads {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set net [[$inst findITerm $port] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    lappend ties $inst
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          lassign [[$iterm getInst] getLocation] x y
        }
        lappend loads [list $iterm [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      }
    }
  }
  if {[llength $ties] == 0} {
    continue
  }

  # Serpentine order over rows
  set rows {}
  foreach entry $loads {
    dict lappend rows [expr {int([lindex $entry 2] / $tie_row_height)}] $entry
  }
  set order {}
  set flip 0
  foreach row [lsort -integer [dict keys $rows]] {
    lappend order {*}[lsort -real -[expr {$flip ? "decreasing" : "increasing"}] -index 1 [dict get $rows $row]]
    set flip [expr {!$flip}]
  }

  # Old cells and nets go; each group gets a new cell and net
  set nets [lmap inst $ties {[$inst findITerm $port] getNet}]
  foreach inst $ties {
    odb::dbInst_destroy $inst
  }
  foreach entry $order {
    [lindex $entry 0] disconnect
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  set master [[ord::get_db] findMaster $master_name]
  set count 0
  for {set first 0} {$first < [llength $order]} {incr first $tie_fanout} {
    set group [lrange $order $first [expr {$first + $tie_fanout - 1}]]
    set name [format "tie_%s_%d" [string range $master_name 7 end] $count]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [$inst findITerm $port] connect $net
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $group {
      [lindex $entry 0] connect $net
      set sum_x [expr {$sum_x + [lindex $entry 1]}]
      set sum_y [expr {$sum_y + [lindex $entry 2]}]
    }
    set x [expr {round($sum_x / [llength $group] * 1000)}]
    set y [expr {round($sum_y / [llength $group] * 1000)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr count
  }
  puts "ties: $master_name [llength $ties] cells for [llength $loads] pins, now $count"
}
global_connect
