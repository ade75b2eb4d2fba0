# Antenna violations that the last repair's diodes did not clear, split by a buffer on the long wire
#
# The last repair lays every signal net again and repairs antennas with diodes (repair_antennas). In the second
# round of run top-36 one scan net, u_counters/g_slice[0].g_counter[14].value[24], ran about 400 um on Metal2
# into the scan input of a register in the bank arbiter (a ratio of 354 against 200). Three rounds put a diode
# beside that register each time, and the violation stayed: the router joined each diode to the net by a higher
# metal, so that none protects the gate's Metal2 wire. Sign-off's antenna check and the strict deck both failed on
# it. Here a buffer (ECO_ANTENNA_BUFFER) goes in front of each pin that still breaks a rule, halfway to the nearest
# other pin of its net (diodes aside), so that the long wire ends at the buffer and each part carries about half
# of it.
#
# Call with global routing in incremental mode; returns the number of buffers put in.
proc ::antenna_violating_pins {report} {
  set pins {}
  set pin ""
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*Net:} $line]} {
      set pin ""
    } elseif {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
      continue
    } elseif {$pin ne "" && [string match "*(VIOLATED)*" $line] && $pin ni $pins} {
      lappend pins $pin
    }
  }
  close $channel
  return $pins
}

proc ::antenna_split {report} {
  set block [ord::get_db_block]
  set cell [expr {[env_var_exists_and_non_empty ECO_ANTENNA_BUFFER] ? $::env(ECO_ANTENNA_BUFFER) : "sg13g2_buf_2"}]
  set count 0
  foreach name [antenna_violating_pins $report] {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "antenna_split: no instance for the pin $name of the antenna report"
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set nearest ""
    foreach other [$net getITerms] {
      # The diodes that the repair put beside the pin don't count
      if {$other eq $iterm || [[[$other getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
        continue
      }
      lassign [$other getAvgXY] found other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set middle [list [expr {($x + $other_x) / 2000.0}] [expr {($y + $other_y) / 2000.0}]]
      }
    }
    if {$nearest eq ""} {
      error "antenna_split: $name has no other pin on its net [$net getName]"
    }
    set pin [sta::find_pin [$iterm getName]]
    if {$pin eq "NULL" || $pin eq ""} {
      error "antenna_split: the timer does not find the pin $name"
    }
    insert_buffer -buffer_cell $cell -load_pins [list $pin] -location $middle \
      -buffer_name eco_antenna_$count -net_name eco_antenna_net_$count
    puts [format "antenna_split: %s on %s, %.0f um from the nearest other pin: %s at (%.1f, %.1f)" $name \
      [$net getName] [expr {$nearest / 1000.0}] $cell {*}$middle]
    incr count
  }
  return $count
}

# The split with its routing: the new buffers legalised with every other cell locked, and their nets routed
# globally and in detail again, every other wire kept as the diodes' rounds keep them. Laying every net again,
# as the repair does, gave 7 new violations on other nets in a trial on run top-36's routed database.
proc ::antenna_split_route {report route_args} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  # Fresh estimates: the repair's edits since the last ones leave nets that the estimator marks as changed, and
  # insert_buffer then stops on EST-0104 (inconsistent parasitics state)
  estimate_parasitics -placement
  global_route -start_incremental
  set count [antenna_split $report]
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route {*}$route_args
  return $count
}
