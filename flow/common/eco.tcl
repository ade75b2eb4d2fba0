# Last timing repair on the routed database, with extracted parasitics

# Reads the routed and filled database of the base run, repairs it on wires extracted at sign-off's corners,
# and routes it again in detail along the same global routes: only the nets of new, resized or moved cells get
# new guides. The result is the routed database of the variant "eco", on which the final stage runs.
#
# The first form of this repair wrote the repaired placement without wires and routed it from global
# routing on. Its new global route put 0.2 pF on a nand2_1 in the decision logic's build stage, and setup went
# from +0.051 ns after the repair to -1.44 ns at sign-off (run slice-24). The guides that the database keeps
# hold every other net to the route that the repair was timed on.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(COMMON_DIR)/extract.tcl
# ECO_SDC_ON_EXTRACTION = 1: the port budgets count from the registers' mean clock arrival on the extracted wires,
# as sign-off counts them, not on the estimates of the tree stage. The SDC that the route stage wrote keeps the
# reference register picked then; in the top, the leaf buffers that the tree stage moves shift that mean, and a
# repair to +0.015 ns of hold on it read -0.087 ns at sign-off on 115 frame inputs into the slices, whose
# reference register sign-off picks on the final layout (run top-23). The design is then read without an SDC,
# extracted, and the flow's SDC is read on the extraction.
set sdc_on_extraction [env_var_equals ECO_SDC_ON_EXTRACTION 1]
if {$sdc_on_extraction} {
  close [open $::env(RESULTS_DIR)/5_4_eco_none.sdc w]
  load_design 5_route.odb 5_4_eco_none.sdc
} else {
  load_design 5_route.odb 5_route.sdc
  set_propagated_clock [all_clocks]
}
set block [ord::get_db_block]

# The extracted values are read over placement estimates, so a net that the repair changes is estimated
# again, at the same corners, from its Steiner tree
proc ::read_extraction {name} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner [extract_corner $name $corner]
  }
}

proc ::report_slack {label} {
  puts [format "eco %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $label \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}

proc ::cell_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

# Delay cells (ECO_HOLD_CELL) in front of the load pins that miss hold by less than margin, where the pin's setup
# slack leaves room for them after the setup margin (ECO_HOLD_CELL_DELAY, the cell's delay at the slow corner)
proc ::hold_delay_cells {margin setup_margin} {
  set cell $::env(ECO_HOLD_CELL)
  set step $::env(ECO_HOLD_CELL_STEP)
  set ends {}
  foreach end [sta::find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 \
      -endpoint_path_count 1] {
    lappend ends [[$end vertex] pin] [$end slack]
  }
  set count 0
  foreach {pin slack} $ends {
    set name [sta::get_full_name $pin]
    set slack [sta::time_sta_ui $slack]
    set cells [expr {int(ceil(($margin - $slack) / $step))}]
    set setup [get_property $pin slack_max]
    set iterm [sta::sta_to_db_pin $pin]
    set driver [expr {[[[$iterm getInst] getMaster] isBlock] ? $::env(ECO_BLOCK_PIN_DRIVER_DELAY) : 0}]
    set pin_cell $cell
    set room [expr {$setup - $cells * $::env(ECO_HOLD_CELL_DELAY) - $driver >= $setup_margin}]
    # ECO_HOLD_SMALL_CELL, with its own step and delay, takes a short miss where the delay cell leaves no room.
    # The top's u_slice3/bm_bytes[1] missed hold by 0.014 ns with 1.146 ns of setup slack, which one delay cell
    # and the pin's driver would have cut to 0.246 ns, under the margin; sign-off then read -0.039 ns (run top-42).
    if {!$room && [env_var_exists_and_non_empty ECO_HOLD_SMALL_CELL]} {
      set small [expr {int(ceil(($margin - $slack) / $::env(ECO_HOLD_SMALL_CELL_STEP)))}]
      if {$setup - $small * $::env(ECO_HOLD_SMALL_CELL_DELAY) - $driver >= $setup_margin} {
        set pin_cell $::env(ECO_HOLD_SMALL_CELL)
        set cells $small
        set room 1
      }
    }
    if {!$room} {
      puts [format "eco: %s has %.3f ns of hold slack, but its setup slack of %.3f ns leaves no room" $name $slack $setup]
      continue
    }
    lassign [$iterm getAvgXY] found x y
    for {set i 0} {$i < $cells} {incr i} {
      # Without -buffer_name the command crashes (a null name)
      insert_buffer -buffer_cell $pin_cell -load_pins [list $pin] -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name eco_hold_${::eco_round}_$count -net_name eco_hold_net_${::eco_round}_$count
      incr count
    }
    # A pin of a slice or a macro gets a driver after the delay cells. The slice's view gives each input's setup
    # as one number, whatever its slew: a delay cell in front of u_slice3/bm_bytes[1] drove the pin's 0.223 pF
    # (the slice's own wire to its input buffer) at 1.161 ns of slew, sign-off at the top passed, and flat
    # timing missed setup inside the slice by 0.120 ns (run top-27)
    if {[[[$iterm getInst] getMaster] isBlock]} {
      insert_buffer -buffer_cell $::env(ECO_BLOCK_PIN_DRIVER) -load_pins [list $pin] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name eco_pin_${::eco_round}_$count \
        -net_name eco_pin_net_${::eco_round}_$count
    }
    puts [format "eco: %s has %.3f ns of hold slack: %d %s in front of it (setup slack %.3f ns)" $name $slack $cells \
      $pin_cell $setup]
  }
  puts "eco: $count delay cells for [expr {[llength $ends] / 2}] pins with under $margin ns of hold slack"
}

# ECO_UPSIZE_CAP = 1: each cell whose output is over its capacitance limit on the extraction gets the next drive
# strength of its kind. Design-rule repair reported one such register output in the top (305.5 fF against
# 300 fF) in both rounds and left it (run top-27).
#
# ECO_UPSIZE_CAP_MARGIN scales the wire capacitance of the check (a slow-corner extraction made for it), since
# the round's own routing moves it by a few per cent: run top-29 upsized nothing in either round, and the same
# output read 303.6 fF at the end.
proc ::upsize_cap_violators {stem} {
  set margin [expr {[env_var_exists_and_non_empty ECO_UPSIZE_CAP_MARGIN] ? $::env(ECO_UPSIZE_CAP_MARGIN) : 1.0}]
  if {$margin != 1.0} {
    read_spef -corner slow [extract_corner ${stem}_cap_check slow $margin]
  }
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set text [sta::redirect_string_end]
  if {$margin != 1.0} {
    read_spef -corner slow $::env(RESULTS_DIR)/${stem}_before_slow.spef
  }
  set count 0
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)/(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> name pin limit cap slack]} {
      continue
    }
    set inst [sta::find_instance $name]
    if {$inst eq "NULL"} {
      error "eco: no instance $name over its capacitance limit"
    }
    set cell [[$inst liberty_cell] name]
    set bigger ""
    if {[regexp {^(.*_)(\d+)$} $cell -> base size]} {
      foreach drive {2 4 8 16} {
        if {$drive > $size && [sta::find_liberty_cell $base$drive] ne "NULL"} {
          set bigger $base$drive
          break
        }
      }
    }
    if {$bigger eq ""} {
      puts "eco: $name/$pin drives $cap pF against $limit pF, and $cell has no stronger kind"
      continue
    }
    replace_cell $inst $bigger
    incr count
    puts "eco: $name/$pin drives $cap pF against $limit pF: $cell becomes $bigger"
  }
  puts "eco: $count cells upsized for their capacitance limit"
  return $count
}

if {![grt::have_routes]} {
  error "eco: the routed database holds no global routes to route along"
}

# ECO_ROUND = 2 runs the repair again on the routed result of the first round (the variant "eco", read and
# written in place), where that result misses setup or hold on its own extraction. Repairs are timed on Steiner
# estimates of the nets they make, and in the top a hold path that the first round left at +0.05 ns read
# -0.036 ns once routed (run top-25).
set eco_round [expr {[env_var_exists_and_non_empty ECO_ROUND] ? $::env(ECO_ROUND) : 1}]
set stem [expr {$eco_round == 1 ? "5_4_eco" : "5_5_eco$eco_round"}]
set suffix [expr {$eco_round == 1 ? "" : $eco_round}]
read_extraction ${stem}_before
if {$sdc_on_extraction} {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  # Loads that the SDC sets are timed only once the wires are read again
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/${stem}_before_$corner.spef
  }
}
report_slack before
# The fanout count crashes (signal 11 in CheckFanouts::check) unless a fanout report has run first: round 2 of run
# top-40 stopped there, where round 1 had left setup and hold met and the count was reached. The report sets the
# checks up.
if {$eco_round > 1} {
  sta::redirect_string_begin
  report_check_types -max_fanout -violators
  sta::redirect_string_end
}
if {$eco_round > 1 && [sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0
    && [sta::max_capacitance_violation_count] == 0 && [sta::max_slew_violation_count] == 0
    && [sta::max_fanout_violation_count] == 0} {
  puts "eco: round $eco_round finds no setup, hold, slew, capacitance or fanout miss and leaves the routed database\
    as it is"
  exit
}

# Cells before repair, filler cells aside
set before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    continue
  }
  dict set before [$inst getName] [cell_state $inst]
}

# Repair
# Setup is repaired by upsizing and pin swaps: buffer moves look for global routes of nets that the repair
# itself made (RSZ-0074, or a crash in getPinGridPositions). Sizing calls back into global routing, which
# crashes (addDirtyNet) unless its incremental mode is on. The repaired nets are timed on Steiner estimates
# until they are routed: a repair to +0.021 ns read -0.799 ns once routed and extracted (run slice-25), so
# setup keeps 0.3 ns in hand.
set setup_margin 0.3
# ECO_HOLD_MARGIN: the hold slack that the repair leaves, which the round's own routing takes part of
set hold_margin [expr {[env_var_exists_and_non_empty ECO_HOLD_MARGIN] ? $::env(ECO_HOLD_MARGIN) : 0.05}]
remove_fillers
set ::eco_hook 1
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
# In the second round the edits since the extraction was read (filler removal among them) left nets that the
# estimator marks as changed, and repair_design stopped on EST-0104, inconsistent parasitics state (run top-26);
# so did a cell changed by upsize_cap_violators (run top-28). The estimates are then made again and the
# extraction read over them.
set upsized [expr {[env_var_equals ECO_UPSIZE_CAP 1] ? [upsize_cap_violators $stem] : 0}]
if {$eco_round > 1 || $upsized > 0} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/${stem}_before_$corner.spef
  }
}
global_route -start_incremental
# A design's own pass before the repair, in the first round (ECO_CLOCK_BALANCE_TCL), such as the top's tap delays
# balanced again on the extraction, so that the repair sees the clocks as they will be routed
if {$eco_round == 1 && [env_var_exists_and_non_empty ECO_CLOCK_BALANCE_TCL]} {
  source $::env(ECO_CLOCK_BALANCE_TCL)
}
# ECO_DESIGN_ANY_CELL = 1 lets design-rule repair change a cell's footprint and add buffers. In the top, two
# drivers read 305 and 309 fF once routed, a buf_1 and an inv_1 whose footprint has no stronger cell (run top-21).
set design_args [expr {[env_var_equals ECO_DESIGN_ANY_CELL 1] ? {} : {-match_cell_footprint}}]
repair_design {*}$design_args -verbose
# A later round repairs setup only where its routed result misses it. A cell that the setup repair resizes has its
# nets estimated again, and the estimate of one 740 um scan net in the top read 0.054 ns more hold slack than
# its extraction: the hold repair of the second round then saw u_core_bridge.cmd_addr[13]/SCD met, and it read
# -0.037 ns once routed (run top-26).
if {$eco_round == 1 || [sta::worst_slack -max] < 0} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence sizeup,swap -verbose
}
# ECO_HOLD_SETUP_MARGIN: the setup slack that hold buffers must leave on the paths they delay. Without it, the
# top's hold repair put a 0.63 ns delay cell ahead of the spine's configuration fan-out and took the path from
# u_core_bridge.cmd_addr to u_spine.cfg_wdata from +0.210 ns to +0.042 ns of setup, and -0.038 ns once routed
# (run top-25). The repair then delays the registers that need it further down the fan-out.
set hold_args {}
if {[env_var_exists_and_non_empty ECO_HOLD_SETUP_MARGIN]} {
  set hold_args [list -setup_margin $::env(ECO_HOLD_SETUP_MARGIN)]
}
if {$eco_round == 1} {
  repair_timing -hold -hold_margin $hold_margin {*}$hold_args -verbose
} else {
  # A later round puts delay cells in front of each load pin that misses hold on the extraction. The hold repair
  # is not used there: it tries buffers on a net and takes them out again, and the net is then timed on its
  # Steiner estimate. The top's scan net u_core_bridge.ack_rdata[3], 740 um long, read 0.127 pF so against
  # 0.068 pF extracted, its hold miss at u_core_bridge.cmd_addr[13]/SCD (-0.041 ns) read +0.070 ns, and the
  # repair ended with no cell on it; routed, it missed again, in two rounds (run top-26).
  hold_delay_cells $hold_margin $setup_margin
}

# Hold buffers go in beside their drivers, and a delay cell then drove 220 um of wire to an SRAM address pin
# at 0.723 ns of slew against 0.595 ns (run slice-25)
repair_design {*}$design_args -verbose

# A design's own pass after repair (ECO_POST_REPAIR_TCL), such as the top's diodes beside the gates that the repair
# has just put on nets that a slice drives
if {[env_var_exists_and_non_empty ECO_POST_REPAIR_TCL]} {
  source $::env(ECO_POST_REPAIR_TCL)
}

# Only new and resized cells are legalised; every other cell is locked where it is routed
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
report_slack "after repair, before routing"

# The nets of every new, resized or moved cell lose their wires and get new global routes
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed cells new, resized or moved; [dict size $touched] nets get new global routes"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco$suffix.rpt

# The router misreads some of its own wires when it reads them back: a turn whose next point carries a wire
# extension comes back as one diagonal segment (DRT-1010), on nets that the repair did not touch as well. So
# every signal wire goes, and the router lays each net again inside its guides.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Detailed routing as the flow's route stage runs it, antenna repair included
set route_args [list -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args
set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr round
}
set antenna_report $::env(REPORTS_DIR)/${stem}_antennas.log
# Violations that the diodes left get a buffer on the long wire, and every net is laid again
# (flow/common/antenna_split.tcl)
if {[check_antennas -report_file $antenna_report] > 0} {
  source $::env(COMMON_DIR)/antenna_split.tcl
  file copy -force $antenna_report $::env(REPORTS_DIR)/${stem}_antennas_before_split.log
  antenna_split_route $::env(REPORTS_DIR)/${stem}_antennas_before_split.log $route_args
  set round 0
  while {[check_antennas] && $round < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr round
  }
  puts "eco: [check_antennas -report_file $antenna_report] antenna violations after the split"
}
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

set variant [file join [file dirname $::env(RESULTS_DIR)] eco]
file mkdir $variant
write_db $variant/5_route.odb
if {$sdc_on_extraction} {
  write_sdc $variant/5_route.sdc
} else {
  file copy -force $::env(RESULTS_DIR)/5_route.sdc $variant/5_route.sdc
}

# The routed result, extracted as the final stage will
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner [extract_corner ${stem}_after $corner]
}
report_slack "after routing"
