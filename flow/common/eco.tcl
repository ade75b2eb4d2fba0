# Last timing repair on the routed database, with extracted parasitics

# Reads the routed and filled database and writes 5_route.odb for the final stage, so the stage can run again
# from the same input. Only the nets whose pins were added, resized or moved lose their wires; the router then
# routes those and keeps the rest.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc ::extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
}

proc ::report_slack {label} {
  puts [format "eco %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $label \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}

extract 5_4_eco_before
report_slack before

# Placement state before repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Repair
# Sign-off reads its own extraction, so the repair keeps a little margin on both sides.
set setup_margin 0.02
set hold_margin 0.03
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement -verbose

# Wires of every net on a new, resized or moved cell are removed
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $state} {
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
set removed 0
dict for {name inst_state} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed cells new, resized or moved, $removed removed, [dict size $touched] nets to route again"
global_route -end_incremental

# Detailed route of the touched nets, then fill
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 -or_seed $::env(OR_SEED)]
detailed_route {*}$route_args
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

extract 5_4_eco_after
report_slack after
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
file copy -force $::env(RESULTS_DIR)/5_4_eco.odb $::env(RESULTS_DIR)/5_route.odb
