# Scan chains stitched by placement

# Each clock domain has its own chains (SCAN_CHAINS pairs a clock with its chain numbers). The domain's scan
# registers are cut into bands by x, one per chain. A chain runs south down the west half of its band and back
# north up the east half, so both ends lie near the north edge.
set block [ord::get_db_block]
set ::scan_row_height 20.0

# Rough placement for the order; the flow's global placement follows with the chains in place
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -skip_io -density [place_density_with_lb_addon]
}

proc ::serpentine {registers direction} {
  set rows {}
  foreach entry $registers {
    dict lappend rows [expr {int([lindex $entry 2] / $::scan_row_height)}] $entry
  }
  set order {}
  set flip 0
  foreach row [lsort -integer -$direction [dict keys $rows]] {
    lappend order {*}[lsort -real -[expr {$flip ? "decreasing" : "increasing"}] -index 1 [dict get $rows $row]]
    set flip [expr {!$flip}]
  }
  return $order
}

proc ::port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  return [$bterm getNet]
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
foreach {clock chains} $::env(SCAN_CHAINS) {
  set registers {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SCD] ne "NULL"} {
      lassign [$inst getLocation] x y
      lappend registers [list $inst [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
  }
  set registers [lsort -real -index 1 $registers]
  set count [llength $chains]
  set total [llength $registers]

  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last [expr {($band + 1) * $total / $count - 1}]
    set members [lrange $registers $first $last]
    set middle [expr {[llength $members] / 2}]
    set order [concat [serpentine [lrange $members 0 [expr {$middle - 1}]] decreasing] \
                      [serpentine [lrange $members $middle end] increasing]]

    # A synchronizer's first stage never drives scan_out. Every such stage at the chain's end moves to its start,
    # since the APB chain ended on several.
    set moved 0
    while {$moved < [llength $order] && [string match $::env(SCAN_SYNC_FIRST) [[lindex $order end 0] getName]]} {
      set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
      incr moved
    }
    if {$moved == [llength $order]} {
      error "scan_stitch: a chain of $clock holds only synchronizer first stages"
    }

    set chain [lindex $chains $band]
    set previous [port_net $block "scan_in\[$chain\]"]
    foreach entry $order {
      set inst [lindex $entry 0]
      [$inst findITerm SCD] connect $previous
      set q [$inst findITerm Q]
      if {[$q getNet] eq "NULL"} {
        set net [odb::dbNet_create $block "scan_q_$chain\_[incr ::scan_nets]"]
        $q connect $net
      }
      set previous [$q getNet]
    }

    # scan_out leaves its tie cell for the chain's last register
    set out [$block findBTerm "scan_out\[$chain\]"]
    set old [$out getNet]
    $out disconnect
    $out connect $previous
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
      set loads 0
      foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$old getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old
      }
    }
    puts $report "chain $chain $clock [llength $order] [[lindex $order 0 0] getName] [[lindex $order end 0] getName]"
  }
}
close $report
