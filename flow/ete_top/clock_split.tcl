# Buffers on the tree's long last-level nets, before the taps are balanced

# The tree builder stops dividing a region once it holds CTS_CLUSTER_SIZE clusters, whatever its size. The
# west tap's 256 sinks lie over 1.36 by 1.21 mm, so each last region was about 340 by 600 um, and one net of
# its third level ran from its buffer to three leaf buffers and two registers up to 650 um away. Placement
# estimated 0.28 ns of slew at its far pins at the typical corner, global route 0.94 ns, and sign-off read
# 0.58 ns against 150 ps on the 30 registers below it (run top-19, u_bank_arbiter/stage_port[0][24]).
#
# Each net that the tree builder made (driven by a clkbuf_ cell) and whose slowest load reads more than
# CLOCK_SPLIT_SLEW ns at the slow corner on placement estimates gets one buffer for each group of its loads
# that lie over CLOCK_SPLIT_REACH um from its driver. A group takes the farthest load left and every other far
# load within CLOCK_SPLIT_REACH of it, and its buffer goes halfway from the driver to the group's centre, so
# that the driver's wire and the buffer's are each about half the old one. Nets that the new buffers drive are
# judged the same way in the next round, for up to three rounds. The taps are balanced afterwards, so the
# buffers' delay counts into each group's mean.
set split_cell $::env(CLOCK_SPLIT_CELL)
set split_slew $::env(CLOCK_SPLIT_SLEW)
set split_reach [expr {round($::env(CLOCK_SPLIT_REACH) * [$block getDbUnitsPerMicron])}]
estimate_parasitics -placement

proc ::split_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc ::split_worst_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

proc ::split_candidates {block} {
  set nets {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] && ![string match clkrep_split_* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $nets
}

# Leaf buffers beside their registers
# A leaf buffer of the spine's request clock stood in the channel above bank 6 and drove five registers 240 um
# below it, under the bank; routed round the bank, they read 202 ps of clock slew at the typical corner (run
# top-21). Each buffer that only drives registers and clock gates, and stands over CLOCK_SPLIT_REACH um from
# their centre, moves to that centre; its input net takes the long wire instead.
set moved 0
foreach net [split_candidates $block] {
  set driver NULL
  set leaf 1
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      if {[regexp {^sg13g2_(buf|inv|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
        set leaf 0
      }
      lassign [$iterm getAvgXY] found px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
      incr count
    }
  }
  if {$driver eq "NULL" || !$leaf || $count == 0} {
    continue
  }
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]
  lassign [[$driver findITerm X] getAvgXY] found dx dy
  if {abs($dx - $x) + abs($dy - $y) > $split_reach} {
    set master [$driver getMaster]
    $driver setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
    $driver setPlacementStatus PLACED
    incr moved
  }
}
if {$moved > 0} {
  estimate_parasitics -placement
}
puts "clock_split: $moved leaf buffers moved to their registers"

# Loads that a macro separates from their driver
# A leaf buffer in the channel above bank 6 drove three registers beside it and two under the bank, 260 um away;
# the estimate saw a short net, and routed round the bank the two read 420 ps at the typical corner (run
# top-22). A load counts as blocked when a macro lies between it and its driver and both stand within the
# macro's width (or height), so that no L-shaped route passes it. Blocked registers and clock gates are split
# off like far loads, and their buffer goes to their group's centre, on their side of the macro; the one wire
# that then crosses the macro ends on that buffer's input.
set ::split_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::split_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc ::split_blocked {a b} {
  lassign $a ax ay
  lassign $b bx by
  foreach box $::split_macros {
    lassign $box x0 y0 x1 y1
    if {$ax >= $x0 && $ax <= $x1 && $bx >= $x0 && $bx <= $x1 && min($ay, $by) <= $y0 && max($ay, $by) >= $y1} {
      return 1
    }
    if {$ay >= $y0 && $ay <= $y1 && $by >= $y0 && $by <= $y1 && min($ax, $bx) <= $x0 && max($ax, $bx) >= $x1} {
      return 1
    }
  }
  return 0
}

set split_count 0
set blocked_count 0
for {set round 0} {$round < 3} {incr round} {
  set round_count $split_count
  foreach net [split_candidates $block] {
    set worst [split_worst_slew $net]
    set driver {}
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [lrange [$iterm getAvgXY] 1 2]
      }
    }
    set blocked 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set point [lrange [$iterm getAvgXY] 1 2]
        set distance [split_distance $point $driver]
        set behind [expr {![regexp {^sg13g2_(buf|inv|dlygate)} [[[$iterm getInst] getMaster] getName]]
                          && [split_blocked $point $driver]}]
        if {$behind || ($worst > $split_slew && $distance > $split_reach)} {
          lappend far [list $distance $point "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $behind]
          incr blocked $behind
        }
      }
    }
    if {[llength $far] == 0} {
      continue
    }
    incr blocked_count $blocked
    set far [lsort -real -decreasing -index 0 $far]
    set groups 0
    while {[llength $far] > 0} {
      set seed [lindex $far 0 1]
      set group {}
      set rest {}
      foreach load $far {
        if {[split_distance [lindex $load 1] $seed] <= $split_reach} {
          lappend group $load
        } else {
          lappend rest $load
        }
      }
      set far $rest
      set x 0
      set y 0
      set behind 0
      foreach load $group {
        set x [expr {$x + [lindex $load 1 0]}]
        set y [expr {$y + [lindex $load 1 1]}]
        set behind [expr {$behind || [lindex $load 3]}]
      }
      set x [expr {$x / double([llength $group])}]
      set y [expr {$y / double([llength $group])}]
      if {!$behind} {
        set x [expr {($x + [lindex $driver 0]) / 2.0}]
        set y [expr {($y + [lindex $driver 1]) / 2.0}]
      }
      set x [expr {$x / [$block getDbUnitsPerMicron]}]
      set y [expr {$y / [$block getDbUnitsPerMicron]}]
      insert_buffer -buffer_cell $split_cell -net [$net getName] \
        -load_pins [lmap load $group {sta::find_pin [lindex $load 2]}] \
        -location [list $x $y] -buffer_name clkrep_split_$split_count -net_name clkrep_split_net_$split_count
      incr split_count
      incr groups
    }
    estimate_parasitics -placement
    puts [format "clock_split: %s %.3f ns, %d buffers, then %.3f ns" [$net getName] $worst $groups \
      [split_worst_slew $net]]
  }
  if {$split_count == $round_count} {
    break
  }
}
set worst 0.0
foreach net [split_candidates $block] {
  set worst [expr {max($worst, [split_worst_slew $net])}]
}
puts [format "clock_split: %d buffers, %d loads behind a macro; worst slew below the tree's buffers %.3f ns" \
  $split_count $blocked_count $worst]
