# Hardened-block views, one corner per session

# With several corners loaded, write_timing_model gives the fast view the slow clock-to-output, which hides
# hold misses at the top. The driving cells stay out, since the model would count them into every arc.
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)

read_db $::env(RESULTS_DIR)/$stage.odb
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl

# From the tree on, clocks are propagated, so the arcs carry the insertion delay; a routed block is timed
# on its wires extracted at the view's corner
set port_drivers 0
if {![string match 3_* $stage]} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)
if {$stage eq "6_final"} {
  source $::env(COMMON_DIR)/extract.tcl
  read_spef [extract_corner 6_final_view $corner]
} else {
  estimate_parasitics -placement
}
report_clock_latency -include_internal_latency > $::env(VIEW_DIR)/$::env(DESIGN_NAME)_${corner}_latency.rpt

write_timing_model $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  set lef $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef

  # Obstructions stop at the block's edge. A routed pin's wire end may reach 0.04 um past it, and the
  # obstruction drawn around it then covered every pin on that edge, so the top found no access to them
  # (DRT-0073, slice-30).
  set die [[ord::get_db_block] getDieArea]
  set width [expr {[$die dx] / 1000.0}]
  set height [expr {[$die dy] / 1000.0}]
  set channel [open $lef]
  set lines [split [read $channel] \n]
  close $channel
  set clipped 0
  set obstruction 0
  set result {}
  foreach line $lines {
    if {[string trim $line] eq "OBS"} {
      set obstruction 1
    } elseif {$obstruction && [string trim $line] eq "END"} {
      set obstruction 0
    }
    if {$obstruction && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> lead x1 y1 x2 y2]} {
      set box [list [expr {max($x1, 0.0)}] [expr {max($y1, 0.0)}] [expr {min($x2, $width)}] [expr {min($y2, $height)}]]
      if {$box ne [list $x1 $y1 $x2 $y2]} {
        incr clipped
      }
      set line "$lead[join [lmap value $box {format %.3f $value}] { }] ;"
    }
    lappend result $line
  }
  set channel [open $lef w]
  puts -nonewline $channel [join $result \n]
  close $channel
  puts "abstract: $clipped obstruction rectangles clipped to the block's edge"
}
