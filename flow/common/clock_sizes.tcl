# Clock tree cells by level and reach

# The tree builder balances its tree with one buffer on every node. Each leaf, branch and delay buffer is sized
# down here, before the tree is timed again, to the smallest cell whose reach covers its net: the half-perimeter
# of the net's pins. The roots and any net beyond the last reach keep the builder's cell. A tree built from the
# smaller cells themselves came out 0.3 to 0.8 ns wider in latency and took three to seven times the hold
# buffers, and buf_4 on every leaf left leaves of the ungated registers, whose pins lie up to 470 um apart, at
# 245 ps of clock slew at the typical corner once routed (runs/power-02-clock-plan.rst).
proc clock_net_span {inst} {
  set buffers 0
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach pin [[$iterm getNet] getITerms] {
      lassign [$pin getAvgXY] found x y
      if {!$found} {
        lassign [[$pin getInst] getLocation] x y
      }
      lappend xs $x
      lappend ys $y
      if {[$pin isInputSignal] && [regexp {^sg13g2_(buf|inv|dlygate)} [[[$pin getInst] getMaster] getName]]} {
        incr buffers
      }
    }
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys]
    - [tcl::mathfunc::min {*}$ys]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [list $buffers $span]
}

set db [ord::get_db]
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  regexp {(?:[^/\\]|\\.)*$} [$inst getName] name
  if {![string match delaybuf_* $name] && (![string match clkbuf_* $name] || [string match clkbuf_0_* $name])} {
    continue
  }
  lassign [clock_net_span $inst] buffers span
  if {[string match delaybuf_* $name]} {
    set level delay
    set cells $::env(CLOCK_BRANCH_CELLS)
  } elseif {$buffers > 0} {
    set level branch
    set cells $::env(CLOCK_BRANCH_CELLS)
  } else {
    set level leaf
    set cells $::env(CLOCK_LEAF_CELLS)
  }
  set cell [[$inst getMaster] getName]
  foreach {candidate reach} $cells {
    if {$span <= $reach} {
      set cell $candidate
      break
    }
  }
  if {$cell ne [[$inst getMaster] getName]} {
    $inst swapMaster [$db findMaster $cell]
  }
  dict incr counts "$level $cell"
}
dict for {key count} [lsort -stride 2 $counts] {
  puts "clock_sizes: $count $key"
}
