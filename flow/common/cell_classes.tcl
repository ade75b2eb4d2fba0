# Cells of one database by class, and the cells that serve no function

# Database: CELL_DB, or else COUNT_STAGE (1_synth by default) of the flow's results
if {[info exists ::env(CELL_DB)]} {
  set db_file $::env(CELL_DB)
} else {
  set stage [expr {[info exists ::env(COUNT_STAGE)] ? $::env(COUNT_STAGE) : "1_synth"}]
  set db_file $::env(RESULTS_DIR)/$stage.odb
}

# Corners for the buffers' slack at the end: CELL_LIBERTY_<corner>, CELL_SPEF_<corner> and CELL_SDC
set corners [lmap key [lsort [array names ::env CELL_LIBERTY_*]] {string range $key 13 end}]
if {[llength $corners] > 0} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach file $::env(CELL_LIBERTY_$corner) {
      read_liberty -corner $corner $file
    }
  }
}
read_db $db_file
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
puts "cells: $db_file"

# Names
# Instance names carry the hierarchy before the last unescaped slash; an escaped one (clkbuf_0_u_hold\/...)
# belongs to the leaf.
proc leaf_name {inst} {
  regexp {(?:[^/\\]|\\.)*$} [$inst getName] leaf
  return $leaf
}

proc master_kind {master} {
  set name [$master getName]
  if {[regexp {^sg13g2_(buf|dlygate|dlyb)} $name]} {
    return buffer
  } elseif {[string match sg13g2_inv_* $name]} {
    return inverter
  }
  return other
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc loads {net} {
  if {$net eq "NULL"} {
    return {}
  }
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend result $iterm
    }
  }
  return $result
}

proc driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock network
# Every buffer, inverter and clock gate met on the way back from a clock pin to its source. The pins are the
# registers' and clock gates' CLK, the SRAMs' A_CLK and a hardened slice's core_clk.
set clock_pins {CLK A_CLK core_clk}
set clock_cells [dict create]
set clock_nets [dict create]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $clock_pins} {
      continue
    }
    set net [$iterm getNet]
    while {$net ne "NULL" && ![dict exists $clock_nets [$net getId]]} {
      dict set clock_nets [$net getId] 1
      set source [driver $net]
      if {$source eq "NULL"} {
        break
      }
      set cell [$source getInst]
      set gate [$cell findITerm CLK]
      if {[master_kind [$cell getMaster]] ne "other"} {
        dict set clock_cells [$cell getId] 1
        set net [input_net $cell]
      } elseif {$gate ne "NULL" && [[$source getMTerm] getName] eq "GCLK"} {
        set net [$gate getNet]
      } else {
        break
      }
    }
  }
}

# Classes
# Fillers and tap cells are not placed cells. Buffers and inverters are told apart by master, their place in
# the clock network and the name that the tool that made them gives.
set classes {
  macros "SRAM macros"
  blocks "hardened slices"
  scan_registers "scan registers"
  plain_registers "plain registers"
  latches latches
  clock_gates "clock gates"
  logic "logic"
  synthesis_buffers "synthesis buffers"
  ties "tie cells"
  diodes "antenna diodes"
  clock_tree "clock tree buffers (clkbuf)"
  clock_loads "clock dummy loads (clkload)"
  clock_delay "clock latency buffers (delaybuf)"
  clock_trunk "clock trunk and taps"
  clock_balance "clock tap delays"
  clock_repair "clock wire buffers"
  clock_other "other clock network cells"
  hold "hold buffers"
  setup "setup repair buffers"
  design_rules "design-rule repair buffers"
  ports "port buffers"
  other "other"
  fillers "fillers"
  taps "tap cells"
}
set unplaced {macros blocks fillers taps}

proc cell_class {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  set leaf [leaf_name $inst]
  set kind [master_kind $master]
  if {[$master isFiller]} {
    return fillers
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    return taps
  } elseif {[$master isBlock]} {
    return [expr {[string match RM_* $name] ? "macros" : "blocks"}]
  } elseif {[$master getType] eq "CORE_ANTENNACELL"} {
    return diodes
  } elseif {[string match sg13g2_tie* $name]} {
    return ties
  } elseif {[string match sg13g2_sdf* $name]} {
    return scan_registers
  } elseif {[string match sg13g2_df* $name]} {
    return plain_registers
  } elseif {[string match sg13g2_dl\[hl\]* $name]} {
    return latches
  } elseif {[string match sg13g2_*lgcp* $name]} {
    return clock_gates
  } elseif {$kind eq "other"} {
    return [expr {[regexp {^_[0-9]+_$|\$} $leaf] ? "logic" : "other"}]
  }

  # Buffers and inverters
  if {[string match clkload* $leaf]} {
    return clock_loads
  } elseif {[dict exists $::clock_cells [$inst getId]]} {
    switch -regexp -- $leaf {
      {^clkbuf_} { return clock_tree }
      {^delaybuf_} { return clock_delay }
      {^clk_(trunk|tap)_} { return clock_trunk }
      {^clk_delay_} { return clock_balance }
      {^(wire|clkrep)} { return clock_repair }
    }
    return clock_other
  }
  switch -regexp -- $leaf {
    {^hold[0-9]} { return hold }
    {^(rebuffer|split|clone)[0-9]} { return setup }
    {^(fanout|wire|max_length|load_slew|max_cap)[0-9]} { return design_rules }
    {^(input|output)[0-9]} { return ports }
    {^_[0-9]+_$} { return [expr {$kind eq "inverter" ? "logic" : "synthesis_buffers"}] }
  }
  return other
}

set counts [dict create]
set areas [dict create]
set examples [dict create]
set prefixes [dict create]
set class_of [dict create]
foreach {key label} $classes {
  dict set counts $key 0
  dict set areas $key 0.0
}
foreach inst [$block getInsts] {
  set class [cell_class $inst]
  set master [$inst getMaster]
  dict set class_of [$inst getId] $class
  dict incr counts $class
  dict set areas $class [expr {[dict get $areas $class] + [$master getWidth] * [$master getHeight] / double($units * $units)}]
  regsub {[0-9_]+$} [regsub {[0-9]+.*$} [leaf_name $inst] {}] {} prefix
  dict incr prefixes "$class [expr {$prefix eq {} ? {_} : $prefix}] [string range [$master getName] 7 end]"
  if {$class in {other clock_other} && (![dict exists $examples $class] || [llength [dict get $examples $class]] < 8)} {
    dict lappend examples $class "[$inst getName] ([$master getName])"
  }
}

# Class table
set placed 0
set placed_area 0.0
puts [format "%-40s %8s %12s" class cells area_um2]
foreach {key label} $classes {
  puts [format "%-40s %8d %12.0f" $label [dict get $counts $key] [dict get $areas $key]]
  if {$key ni $unplaced} {
    incr placed [dict get $counts $key]
    set placed_area [expr {$placed_area + [dict get $areas $key]}]
  }
}
puts [format "%-40s %8d %12.0f" "placed cells" $placed $placed_area]
dict for {class list} $examples {
  foreach example $list {
    puts "$class: $example"
  }
}

# Names and masters within each class
foreach {key count} [lsort -stride 2 -index 0 [dict get $prefixes]] {
  lassign $key class prefix master
  if {$class ni {fillers logic scan_registers plain_registers latches clock_gates macros blocks}} {
    puts [format "name %-18s %-16s %-18s %6d" $class $prefix $master $count]
  }
}

# Cells that serve no function
proc class {inst} {
  return [dict get $::class_of [$inst getId]]
}
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]
}
proc distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
proc tally {name key example} {
  dict incr ::waste $name,$key
  if {![dict exists $::waste_examples $name,$key]} {
    dict set ::waste_examples $name,$key $example
  }
}
set waste [dict create]
set waste_examples [dict create]
set near 10.0
set fanout_limit 8

foreach inst [$block getInsts] {
  set class [class $inst]
  set master [$inst getMaster]
  set kind [master_kind $master]
  if {$kind eq "other" || $class eq "clock_loads"} {
    continue
  }
  set out [output_net $inst]
  set sinks [loads $out]
  if {[llength $sinks] == 0 && ($out eq "NULL" || [llength [$out getBTerms]] == 0)} {
    tally unloaded $class [$inst getName]
    continue
  }
  if {[llength $sinks] != 1 || [llength [$out getBTerms]] > 0} {
    continue
  }
  set next [[lindex $sinks 0] getInst]
  set next_class [class $next]

  # A buffer whose only load is another buffer, and an inverter whose only load is an inverter
  if {$kind eq "buffer" && [master_kind [$next getMaster]] eq "buffer"} {
    set reach [expr {[distance $inst $next] < $near ? "near" : "apart"}]
    tally chain "$class>$next_class $reach" "[$inst getName] > [$next getName]"
  } elseif {$kind eq "inverter" && [master_kind [$next getMaster]] eq "inverter"} {
    tally inverter_pair "$class>$next_class" "[$inst getName] > [$next getName]"
  }

  # A repair or port buffer with one load within $near um, and of those, the ones whose driver stands
  # as near
  if {$class in {setup design_rules ports synthesis_buffers} && [distance $inst $next] < $near} {
    tally near_load $class "[$inst getName] > [$next getName]"
    set source [driver [input_net $inst]]
    if {$source ne "NULL" && [distance [$source getInst] $inst] < $near} {
      tally short $class "[[$source getInst] getName] > [$inst getName] > [$next getName]"
    }
  }
}

# Registers whose output reaches no function: nothing, or only the next register's scan input
foreach inst [$block getInsts] {
  if {[class $inst] ni {scan_registers plain_registers}} {
    continue
  }
  set out [$inst findITerm Q]
  if {$out eq "NULL"} {
    continue
  }
  set net [$out getNet]
  set used 0
  if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
    set used 1
  }
  # Through buffers, since hold repair puts delay cells on the scan path
  set front [list $net]
  while {!$used && [llength $front] > 0} {
    set front [lassign $front net]
    foreach iterm [loads $net] {
      set load [$iterm getInst]
      if {[master_kind [$load getMaster]] eq "buffer"} {
        set further [output_net $load]
        if {$further ne "NULL" && [llength [$further getBTerms]] > 0} {
          set used 1
        }
        lappend front $further
      } elseif {[[$iterm getMTerm] getName] ne "SCD"} {
        set used 1
      }
    }
  }
  if {!$used} {
    tally scan_only [class $inst] [$inst getName]
  }
}

# Ties of one kind within $tie_reach um whose loads fit the fanout limit together
set tie_reach 20.0
set ties [dict create]
foreach inst [$block getInsts] {
  if {[class $inst] eq "ties"} {
    dict lappend ties [[$inst getMaster] getName] $inst
  }
}
dict for {master group} $ties {
  set merged [dict create]
  set group [lsort -real -index 1 [lmap tie $group {list $tie [lindex [center $tie] 0]}]]
  set group [lmap entry $group {lindex $entry 0}]
  foreach tie $group index [lsearch -all $group *] {
    set fanout [llength [loads [output_net $tie]]]
    if {$fanout < $fanout_limit} {
      tally tie_fanout $master "[$tie getName] ($fanout)"
    }
    if {[dict exists $merged [$tie getId]]} {
      continue
    }
    foreach other [lrange $group [expr {$index + 1}] end] {
      if {[lindex [center $other] 0] - [lindex [center $tie] 0] > $tie_reach} {
        break
      }
      if {[dict exists $merged [$other getId]] || [distance $tie $other] > $tie_reach} {
        continue
      }
      if {$fanout + [llength [loads [output_net $other]]] <= $fanout_limit} {
        dict set merged [$other getId] 1
        tally tie_merge $master "[$tie getName] + [$other getName]"
        break
      }
    }
  }
}

# Buffer trees
# Each tree of repair, synthesis or clock buffers is counted from its root net, the net above its first cell
# that is no tree buffer, down to its sinks. With at most eight loads a pin (the kit's fanout limit), N sinks
# need at least (N - 8) / 7 buffers, rounded up.
set ::data_trees {design_rules setup synthesis_buffers}
set ::clock_trees {clock_tree clock_delay clock_trunk clock_balance clock_repair clock_other}
proc tree_of {inst} {
  set class [class $inst]
  if {$class in $::data_trees} {
    return data
  } elseif {$class in $::clock_trees} {
    return clock
  }
  return {}
}
set roots [dict create]
foreach inst [$block getInsts] {
  set tree [tree_of $inst]
  if {$tree eq {}} {
    continue
  }
  set net [input_net $inst]
  set steps 0
  while {$net ne "NULL" && $steps < 100} {
    set source [driver $net]
    if {$source eq "NULL" || [tree_of [$source getInst]] ne $tree} {
      break
    }
    set net [input_net [$source getInst]]
    incr steps
  }
  if {$net ne "NULL"} {
    dict set roots [$net getId] [list $tree $net]
  }
}
set totals [dict create]
foreach tree {data clock} {
  foreach key {buffers least sinks dummies} {
    dict set totals $tree,$key 0
  }
}
set tree_lines {}
foreach {id entry} $roots {
  lassign $entry tree root
  set buffers 0
  set sinks 0
  set dummies 0
  set front [list $root]
  while {[llength $front] > 0} {
    set front [lassign $front net]
    foreach iterm [loads $net] {
      set load [$iterm getInst]
      if {[tree_of $load] eq $tree} {
        incr buffers
        dict incr totals $tree,fanout,[expr {min([llength [loads [output_net $load]]], 9)}]
        lappend front [output_net $load]
      } elseif {[class $load] eq "clock_loads"} {
        incr dummies
      } else {
        incr sinks
      }
    }
  }
  set least [expr {max(0, int(ceil(($sinks - $fanout_limit) / double($fanout_limit - 1))))}]
  dict incr totals $tree,buffers $buffers
  dict incr totals $tree,least $least
  dict incr totals $tree,sinks $sinks
  dict incr totals $tree,dummies $dummies
  # A tree behind a port buffer is named by its port
  set name [$root getName]
  set source [driver $root]
  if {$source ne "NULL" && [class [$source getInst]] eq "ports"} {
    set name "[[input_net [$source getInst]] getName] (port buffer)"
  }
  lappend tree_lines [list $tree [expr {$buffers - $least}] $buffers $least $sinks $dummies $name]
}
foreach tree {data clock} {
  puts [format "trees %s: %d buffers, at least %d for %d sinks, %d dummy loads" $tree \
    [dict get $totals $tree,buffers] [dict get $totals $tree,least] [dict get $totals $tree,sinks] \
    [dict get $totals $tree,dummies]]
  set line "trees $tree: buffers by number of loads"
  for {set fanout 0} {$fanout <= 9} {incr fanout} {
    if {[dict exists $totals $tree,fanout,$fanout]} {
      append line " [expr {$fanout == 9 ? ">8" : $fanout}]:[dict get $totals $tree,fanout,$fanout]"
    }
  }
  puts $line
}
foreach tree {data clock} {
  set lines [lsearch -all -inline -index 0 $tree_lines $tree]
  foreach line [lrange [lsort -integer -decreasing -index 2 $lines] 0 11] {
    lassign $line tree excess buffers least sinks dummies root
    puts [format "tree %-5s %5d buffers, least %4d, %5d sinks, %3d dummy loads  %s" $tree $buffers $least \
      $sinks $dummies $root]
  }
}

# Hold buffers by the start and end of their path, through every buffer before and after them
proc pin_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return [expr {[string match RM_* [$master getName]] ? "sram" : "slice"}]
  } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
    return scan
  } elseif {[class $inst] in {scan_registers plain_registers}} {
    return register
  }
  return logic
}
foreach inst [$block getInsts] {
  if {[class $inst] ne "hold"} {
    continue
  }
  set start port
  set net [input_net $inst]
  while {$net ne "NULL"} {
    set source [driver $net]
    if {$source eq "NULL"} {
      break
    } elseif {[master_kind [[$source getInst] getMaster]] ne "buffer"} {
      set start [pin_kind $source]
      break
    }
    set net [input_net [$source getInst]]
  }
  set front [list [output_net $inst]]
  set ends {}
  while {[llength $front] > 0} {
    set front [lassign $front net]
    if {[llength [$net getBTerms]] > 0} {
      lappend ends port
    }
    foreach iterm [loads $net] {
      if {[master_kind [[$iterm getInst] getMaster]] eq "buffer"} {
        lappend front [output_net [$iterm getInst]]
      } else {
        lappend ends [pin_kind $iterm]
      }
    }
  }
  tally hold_path "$start>[join [lsort -unique $ends] +]" [$inst getName]
}

# Design-rule buffers whose driver could take their loads within the fanout limit, all pins within
# $near_net um of each other
set near_net 100.0
foreach inst [$block getInsts] {
  if {[class $inst] ne "design_rules"} {
    continue
  }
  set in [input_net $inst]
  set out [output_net $inst]
  if {$in eq "NULL" || $out eq "NULL" || [llength [$in getBTerms]] + [llength [$out getBTerms]] > 0} {
    continue
  }
  set pins [concat [$in getITerms] [$out getITerms]]
  set fanout [expr {[llength [loads $in]] - 1 + [llength [loads $out]]}]
  set xs {}
  set ys {}
  foreach iterm $pins {
    if {[$iterm getInst] ne $inst} {
      lassign [center [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]}]
  if {$fanout <= $fanout_limit && $span <= $near_net} {
    tally merge_driver design_rules "[$inst getName] ($fanout loads over [format %.0f $span] um)"
  }
}

puts "waste: kind key cells example"
foreach key [lsort [dict keys $waste]] {
  lassign [split $key ,] name detail
  puts [format "waste %-14s %-32s %6d  %s" $name $detail [dict get $waste $key] [dict get $waste_examples $key]]
}

# Slack of every repair and hold buffer
# A hold buffer whose hold slack exceeds its own delay could go, on its own, without a hold miss.
if {[llength $corners] == 0} {
  exit
}
read_sdc $::env(CELL_SDC)
foreach corner $corners {
  read_spef -corner $corner $::env(CELL_SPEF_$corner)
}
set_propagated_clock [all_clocks]
proc pin_value {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return INF
  }
  return $value
}
proc earliest {pin} {
  set rise [pin_value $pin arrival_min_rise]
  set fall [pin_value $pin arrival_min_fall]
  if {$rise eq "INF" || $fall eq "INF"} {
    return INF
  }
  return [expr {min($rise, $fall)}]
}
proc bin {value edges} {
  set low {}
  foreach edge $edges {
    if {$value < $edge} {
      return [expr {$low eq {} ? "below $edge" : "$low to $edge"}]
    }
    set low $edge
  }
  return "$low and over"
}
foreach inst [$block getInsts] {
  set class [class $inst]
  if {$class ni {hold setup design_rules ports}} {
    continue
  }
  set out [sta::find_pin "[$inst getName]/[[[driver [output_net $inst]] getMTerm] getName]"]
  set in [sta::find_pin "[$inst getName]/A"]
  set setup [pin_value $out slack_max]
  set hold [pin_value $out slack_min]
  lassign [list [earliest $out] [earliest $in]] late early
  set delay [expr {$late eq "INF" || $early eq "INF" ? "INF" : $late - $early}]
  set label "[$inst getName] ([join [lmap {name value} [list setup $setup hold $hold delay $delay] {
    string cat $name " " [expr {$value eq "INF" ? $value : [format %.3f $value]}]
  }] {, }] ns)"
  if {$setup eq "INF"} {
    tally slack "$class setup unconstrained" $label
  } else {
    tally slack "$class setup [bin $setup {0.0 0.3 1.0 2.0}]" $label
  }
  if {$class eq "hold" && $hold ne "INF" && $delay ne "INF"} {
    tally slack "hold less own delay [bin [expr {$hold - $delay}] {0.0 0.05 0.2}]" $label
  }
}
foreach key [lsort [dict keys $waste slack,*]] {
  puts [format "slack %-36s %6d  %s" [string range $key 6 end] [dict get $waste $key] [dict get $waste_examples $key]]
}
