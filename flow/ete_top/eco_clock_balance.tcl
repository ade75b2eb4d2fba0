# Tap delays balanced again on the routed wires, in the first round of the last repair (flow/common/eco.tcl)
#
# The tree stage balances the taps once, on placement estimates (clock_balance.tcl), where every group's mean
# arrival stood within 4.383 to 4.502 ns. Routed and extracted, the trunk east of slice 0 came out slower and the
# group means spread from 4.479 ns (slice 0) to 4.803 ns (the spine registers over slice 2); the four slices'
# clock pins arrived 0.227 ns apart at the slow corner in the hand-off views (run top-35, runs/cells-01-growth.rst).
#
# Here each group is timed again as clock_balance.tcl times it, on the extraction that the repair reads, and every
# group is delayed up to the latest one, the banks to BANK_CLOCK_LEAD ahead of it: a group more than half a step
# early gets ECO_CLOCK_BALANCE_CELL cells in front of its tap, the step being that cell's mean delay in the chains as
# routed. Cells are only added. Taking one out of a late group's chain (remove_buffers) stopped the incremental
# global route on GRT-0703, a pin of the merged net with no segment of its route, and the merged net would keep
# the guides of one of its parts. The repair that follows then sees the clocks as they will be routed.
source $::env(FLOW_DIR)/clock_groups.tcl
set ::balance_view_latency [slice_view_latency]

# The delay cells in front of a tap, from the tap back towards the trunk
proc ::tap_chain {tap} {
  set chain {}
  set current $tap
  while {1} {
    set driver NULL
    foreach iterm [[[$current findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {(^|/)clk_delay_[^/]*$} [$driver getName]]} {
      break
    }
    lappend chain $driver
    set current $driver
  }
  return $chain
}

proc ::cell_delay {inst} {
  set name [$inst getName]
  expr {[get_property [sta::find_pin $name/X] arrival_max_rise] - [get_property [sta::find_pin $name/A] arrival_max_rise]}
}

# Taps by their own name (the tree's buffers below them are clkbuf_*), with their sinks, kind and offset
proc ::balance_groups {} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {(^|/)clk_tap_[^/]*$} [$inst getName]]} {
      continue
    }
    set sinks [clock_sinks [[$inst findITerm X] getNet]]
    set kind spine
    set offset 0.0
    if {[llength $sinks] == 1} {
      set sink [[ord::get_db_block] findInst [file dirname [lindex $sinks 0]]]
      set master [expr {$sink eq "NULL" ? "" : [[$sink getMaster] getName]}]
      if {$master eq $::env(SRAM)} {
        set kind bank
      } elseif {$master eq $::env(SLICE)} {
        set kind slice
        set offset $::balance_view_latency
      }
    }
    dict set groups [$inst getName] [dict create tap $inst sinks $sinks kind $kind offset $offset]
  }
  if {[dict size $groups] == 0} {
    error "eco_clock_balance: no clock tap found"
  }
  return $groups
}

proc ::balance_report {groups label} {
  dict for {name group} $groups {
    set chain [tap_chain [dict get $group tap]]
    puts [format "eco_clock_balance %s: %-28s %-5s %5d sinks, mean arrival %.3f ns, %d delay cells" $label $name \
      [dict get $group kind] [llength [dict get $group sinks]] \
      [group_latency [dict get $group sinks] [dict get $group offset]] [llength $chain]]
  }
}

set groups [balance_groups]
balance_report $groups before

# The step of an added cell: the mean delay of that cell in the chains as routed
set cell $::env(ECO_CLOCK_BALANCE_CELL)
set delays {}
dict for {name group} $groups {
  foreach inst [tap_chain [dict get $group tap]] {
    if {[[$inst getMaster] getName] eq $cell} {
      lappend delays [cell_delay $inst]
    }
  }
}
if {[llength $delays] == 0} {
  error "eco_clock_balance: no $cell in the tap chains to learn its step from"
}
set step [expr {[::tcl::mathop::+ {*}$delays] / [llength $delays]}]

# Goal: the latest group other than the banks
set goal -1e9
dict for {name group} $groups {
  set latency [group_latency [dict get $group sinks] [dict get $group offset]]
  dict set groups $name latency $latency
  if {[dict get $group kind] ne "bank"} {
    set goal [expr {max($goal, $latency)}]
  }
}
puts [format "eco_clock_balance: goal %.3f ns (banks %.3f ns), step of %s %.3f ns" $goal \
  [expr {$goal - $::env(BANK_CLOCK_LEAD)}] $cell $step]

set added 0
dict for {name group} $groups {
  set tap [dict get $group tap]
  set want [expr {[dict get $group kind] eq "bank" ? $goal - $::env(BANK_CLOCK_LEAD) : $goal}]
  set missing [expr {$want - [dict get $group latency]}]
  if {$missing > $step / 2} {
    lassign [$tap getLocation] x y
    set count [expr {int(round($missing / $step))}]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $cell -load_pins [list [sta::find_pin [$tap getName]/A]] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name clk_delay_eco_$added -net_name clk_delay_net_eco_$added
      incr added
    }
    puts [format "eco_clock_balance: %s %.3f ns early, %d %s in front of its tap" $name $missing $count $cell]
  }
}
puts "eco_clock_balance: $added delay cells added"

# Timed again: the changed nets on estimates, every other on the extraction, and the port budgets counted again
# from the registers' mean clock arrival, as sign-off counts them
if {$added > 0} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/${stem}_before_$corner.spef
  }
  if {$sdc_on_extraction} {
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(RESULTS_DIR)/${stem}_before_$corner.spef
    }
  }
  balance_report [balance_groups] after
  report_slack "after the tap balance"
}
