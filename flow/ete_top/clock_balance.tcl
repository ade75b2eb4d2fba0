# Buffers on long last-level clock nets (clock_split.tcl), tap delays after the tree, then the repair of
# flow/common/cts.tcl

# Each tap's group is timed at its mean late arrival at the slow corner. A slice counts with its pin arrival
# plus the mean of its view's min_clock_tree_path and max_clock_tree_path, since its port budgets are counted
# from the mean arrival at its own registers. Every group is then delayed up to the latest one by cells put
# in front of its tap buffer, except the banks, which are held BANK_CLOCK_LEAD early: an early macro clock
# gives the 6.5 ns read more of the cycle and eases the macros' hold on their inputs.
set block [ord::get_db_block]
if {[env_var_exists_and_non_empty CLOCK_LEAF_CELLS]} {
  source $::env(COMMON_DIR)/clock_sizes.tcl
  set ::clock_sizes_done 1
}
estimate_parasitics -placement
if {[env_var_exists_and_non_empty CLOCK_SPLIT_SLEW]} {
  source $::env(FLOW_DIR)/clock_split.tcl
}

source $::env(FLOW_DIR)/clock_groups.tcl
set view_latency [slice_view_latency]

set sinks {}
set offsets {}
dict for {group tap} $::clock_taps {
  dict set sinks $group [clock_sinks [[$tap findITerm X] getNet]]
  dict set offsets $group [expr {[string match slice* $group] ? $view_latency : 0.0}]
}

set latencies [dict map {group names} $sinks {group_latency $names [dict get $offsets $group]}]
set target [tcl::mathfunc::max {*}[dict values $latencies]]
puts "clock_balance: target [format %.3f $target] ns, slice view [format %.3f $view_latency] ns"

# Delay stages, the largest that fits first; each cell's step is learnt as it goes
set steps [dict create {*}$::env(BALANCE_CELLS)]
foreach group [dict keys $sinks] {
  set tap [dict get $::clock_taps $group]
  set goal [expr {[string match bank* $group] ? $target - $::env(BANK_CLOCK_LEAD) : $target}]
  set count 0
  while {$count < 80} {
    set latency [group_latency [dict get $sinks $group] [dict get $offsets $group]]
    set missing [expr {$goal - $latency}]
    set cell {}
    dict for {name step} $steps {
      if {$step <= $missing + 0.02 && ($cell eq {} || $step > [dict get $steps $cell])} {
        set cell $name
      }
    }
    if {$cell eq {}} {
      break
    }
    set input [$tap findITerm A]
    lassign [$tap getLocation] x y
    insert_buffer -buffer_cell $cell -net [[$input getNet] getName] -load_pins [sta::find_pin [$tap getName]/A] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name clk_delay_${group}_$count -net_name clk_delay_net_${group}_$count
    estimate_parasitics -placement
    set step [expr {[group_latency [dict get $sinks $group] [dict get $offsets $group]] - $latency}]
    dict set steps $cell [expr {max($step, 0.005)}]
    incr count
  }
  puts "clock_balance: $group [format %.3f $latency] ns after $count delay cells (goal [format %.3f $goal] ns)"
}

detailed_placement

# Latency by group
set report [open $::env(REPORTS_DIR)/clock_groups.rpt w]
puts $report [format "%-8s %6s %8s %8s %8s" group sinks least mean most]
dict for {group names} $sinks {
  set values [lmap name $names {get_property [sta::find_pin $name] arrival_max_rise}]
  set offset [dict get $offsets $group]
  puts $report [format "%-8s %6d %8.3f %8.3f %8.3f" $group [llength $names] \
    [expr {[tcl::mathfunc::min {*}$values] + $offset}] [group_latency $names $offset] \
    [expr {[tcl::mathfunc::max {*}$values] + $offset}]]
}
close $report

source $::env(COMMON_DIR)/cts.tcl
