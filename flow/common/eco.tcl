# Last timing repair on the routed database, with extracted parasitics

# Reads the routed and filled database of the base run and writes the repaired placement, without wires, as
# the clock-tree database of the variant "eco", which the flow then routes again. Wires written by the router
# stop it when read back for an incremental route (DRT-1010, non-orthogonal wires at pins), and incremental
# global routing gave up on the full slice (GRT-0232), so the variant is routed from the start.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(COMMON_DIR)/extract.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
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

read_extraction 5_4_eco_before
report_slack before

# Cells before repair, filler cells aside
set before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    continue
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Repair
# Setup is repaired by upsizing and pin swaps: buffer moves look for global routes, which the routed database
# no longer has (RSZ-0074, or a crash in getPinGridPositions). The margins cover the new route's differences.
set setup_margin 0.05
set hold_margin 0.05
remove_fillers
# Sizing calls back into global routing, which crashes (addDirtyNet) unless its incremental mode is on
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence sizeup,swap -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement -verbose
report_slack "after repair, before routing"

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name] || [dict get $before $name] ne $state} {
    incr changed
  }
}
puts "eco: $changed cells new, resized or moved"

# Placement without signal wires for the variant's route
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set variant [file join [file dirname $::env(RESULTS_DIR)] eco]
file mkdir $variant
write_db $variant/4_cts.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $variant/4_cts.sdc
