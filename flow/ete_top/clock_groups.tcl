# Clock groups of the top's taps, shared by the tap delays after the tree (clock_balance.tcl) and their balance
# on the routed wires in the last repair (eco_clock_balance.tcl)

# The slice's own clock latency: the mean of its slow view's min_clock_tree_path and max_clock_tree_path, since
# its port budgets are counted from the mean arrival at its own registers
proc ::slice_view_latency {} {
  foreach lib $::env(SLOW_LIB_FILES) {
    if {[string match *$::env(SLICE)_slow.lib $lib]} {
      set text [read [set file [open $lib]]]
      close $file
      regexp {timing_type : min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> least
      regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> most
      if {[info exists least] && [info exists most]} {
        return [expr {($least + $most) / 2}]
      }
    }
  }
  error "clock_groups: no clock tree path in the slice's slow view"
}

# Clock sinks below a net, through buffers and clock gates
proc ::clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set gclk [$inst findITerm GCLK]
    if {$gclk ne "NULL"} {
      lappend sinks {*}[::clock_sinks [$gclk getNet]]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[::clock_sinks [$output getNet]]
        }
      }
    } else {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

# Mean late arrival at the slow corner over a group's sinks, plus an offset
proc ::group_latency {sinks offset} {
  set sum 0.0
  foreach name $sinks {
    set sum [expr {$sum + [get_property [sta::find_pin $name] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $sinks] + $offset}]
}
