# Power of one level by group, on sign-off's inputs at the typical corner with the bench activity

set started [clock seconds]

# Inputs
foreach name {POWER_SIGNOFF POWER_DESIGN POWER_LIBERTY POWER_TABLE} {
  if {![info exists ::env($name)]} {
    puts stderr "power: $name is not set"
    exit 1
  }
}
set run_dir $::env(POWER_SIGNOFF)
set design $::env(POWER_DESIGN)
set corner typ_1p20V_25C
set db_file $run_dir/layout/final.odb
set spef $run_dir/parasitics/$corner.spef
set port_sdc $run_dir/power/ports.sdc
set activity $run_dir/activity/activity.tcl
set report $run_dir/report.json
set macro_libs [lsort [glob -nocomplain $run_dir/power/macro*.lib]]
set inputs [list $::env(POWER_LIBERTY) $db_file $spef $port_sdc $activity $report]
if {$design eq "ete_top"} {
  if {![info exists ::env(POWER_SLICE_TABLE)]} {
    puts stderr "power: POWER_SLICE_TABLE is not set"
    exit 1
  }
  lappend inputs $::env(POWER_SLICE_TABLE)
}
set missing {}
foreach file $inputs {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $macro_libs] == 0} {
  lappend missing $run_dir/power/macro*.lib
}
if {[llength $missing] > 0} {
  foreach file $missing {
    puts stderr "power: missing input $file"
  }
  exit 1
}

read_liberty $::env(POWER_LIBERTY)
foreach file $macro_libs {
  read_liberty $file
}
read_db $db_file
set block [ord::get_db_block]

# Instance names in the flat database hold slashes (clkbuf_4_3_0_u_rewriter/out_clock), so the SPEF is read
# with its own divider and the network's is put back afterwards. With the network's, about 1,500 drivers stay
# without parasitics.
set divider /
set channel [open $spef]
for {set line_count 0} {$line_count < 50 && [gets $channel line] >= 0} {incr line_count} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
    break
  }
}
close $channel
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $port_sdc

# The activity file fills the array ::so::activity before it applies it, and the namespace must exist first
namespace eval ::so {}
source $activity

# Netlist helpers
proc leaf_name {inst} {
  regexp {(?:[^./\\]|\\.)*$} [$inst getName] leaf
  return $leaf
}

proc is_buffer {inst} {
  regexp {^sg13g2_(buf|inv|dlygate|dlyb)} [[$inst getMaster] getName]
}

proc is_register {inst} {
  regexp {^sg13g2_(sdf|df|dl[hl])} [[$inst getMaster] getName]
}

proc is_gate {inst} {
  string match sg13g2_*lgcp* [[$inst getMaster] getName]
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc loads {net} {
  if {$net eq "NULL"} {
    return {}
  }
  lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set iterm
  }
}

proc drives_registers {inst} {
  foreach iterm [loads [output_net $inst]] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [is_register [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

# Clock network
# Every buffer and delay cell met on the way back from a clock pin to its port, through the clock gates. The
# pins are the registers' and gates' CLK, the SRAMs' A_CLK and a hardened slice's core_clk.
set clock_cells [dict create]
set seen_nets [dict create]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {CLK A_CLK core_clk} || ![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    while {$net ne "NULL" && ![dict exists $seen_nets [$net getId]]} {
      dict set seen_nets [$net getId] 1
      set source [driver $net]
      if {$source eq "NULL"} {
        break
      } elseif {[is_buffer $source]} {
        dict set clock_cells [$source getId] 1
        set net [input_net $source]
      } elseif {[is_gate $source]} {
        set net [[$source findITerm CLK] getNet]
      } else {
        break
      }
    }
  }
}

# Root, trunk and delay cells by name and place; tree buffers by level below the root, a tap or a gate, and
# by whether a gate heads them
proc clock_kind {inst} {
  set name [$inst getName]
  set net [input_net $inst]
  if {[regexp {(^|/)delaybuf_} $name]} {
    return delay
  } elseif {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
    return root
  } elseif {[regexp {(^|/)(clk_trunk_|clk_tap_|clkrep_split_|clk_delay_)} $name]} {
    return trunk
  } elseif {[regexp {(^|/)clkbuf_} $name]} {
    return tree
  }
  return clock_other
}

proc tree_place {inst} {
  set level 0
  set net [input_net $inst]
  while {[set source [driver $net]] ne "NULL" && [dict exists $::clock_cells [$source getId]]} {
    set kind [clock_kind $source]
    if {$kind eq "tree"} {
      incr level
    } elseif {$kind ne "delay"} {
      break
    }
    set net [input_net $source]
  }
  set head [expr {$source ne "NULL" && [is_gate $source] ? "gated" : "ungated"}]
  return [list $level $head]
}

# Repair buffers by the resizer's names and the last repair's (eco_hold_2_09236)
set repair_names {fanout wire max_length load_slew max_cap input output hold rebuffer split clone eco_hold eco_pin
  eco_antenna}
set repair_pattern "^([join $repair_names |])_?\[0-9\]\[0-9_\]*\$"

proc group_of {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return [expr {[string match RM_* $name] ? "macros" : "slices"}]
  } elseif {[is_register $inst]} {
    return registers
  } elseif {[is_gate $inst]} {
    return clock_gates
  } elseif {[dict exists $::clock_cells [$inst getId]]} {
    set kind [clock_kind $inst]
    if {$kind ne "tree"} {
      return $kind
    } elseif {[drives_registers $inst]} {
      return leaf
    }
    return "level [lindex [tree_place $inst] 0]"
  } elseif {[regexp $::repair_pattern [leaf_name $inst]]} {
    return repair
  }
  return logic
}

# Power of every cell
set scene [sta::cmd_scene]
set power [dict create]
set group [dict create]
set db_insts [dict create]
set registers {}
set slices {}
foreach inst [sta::network_leaf_instances] {
  set db_inst [sta::sta_to_db_inst $inst]
  if {[[$db_inst getMaster] isFiller]} {
    continue
  }
  set id [$db_inst getId]
  set key [group_of $db_inst]
  if {$key eq "slices"} {
    lappend slices $inst
    continue
  }
  dict set group $id $key
  dict set db_insts $id $db_inst
  dict set power $id [lrange [sta::instance_power $inst $scene] 0 2]
  if {$key eq "registers"} {
    lappend registers $inst
  }
}

# Register clock pins
# Their switching share is the pins' part of the capacitance of the net that the clock reaches them on,
# taken from the driver of that net, whichever group it is in.
set pin_caps [dict create]
set clock_nets [dict create]
foreach inst $registers {
  set pin [$inst find_pin CLK]
  set net [$pin net]
  set name [get_full_name $net]
  set capacitance [[$pin liberty_port] capacitance $scene max]
  if {[dict exists $clock_nets $name]} {
    set capacitance [expr {$capacitance + [dict get $pin_caps $name]}]
  }
  dict set clock_nets $name $net
  dict set pin_caps $name $capacitance
}
set clock_pin_switching 0.0
set clock_pin_nets 0
dict for {name net} $clock_nets {
  set source NULL
  set pin_iterator [$net pin_iterator]
  while {[$pin_iterator has_next]} {
    set pin [$pin_iterator next]
    if {[$pin is_driver] && ![$pin is_top_level_port]} {
      set source [sta::sta_to_db_inst [$pin instance]]
    }
  }
  $pin_iterator finish
  if {$source eq "NULL"} {
    continue
  }
  set id [$source getId]
  lassign [dict get $power $id] internal switching leakage
  set share [expr {$switching * [dict get $pin_caps $name] / [$net capacitance $scene max]}]
  dict set power $id [list $internal [expr {$switching - $share}] $leakage]
  set clock_pin_switching [expr {$clock_pin_switching + $share}]
  incr clock_pin_nets
}

# Nets that the slices drive at the top
# The slice's timing view has no power, so their switching is in neither level's figure. It is estimated here
# as C V^2 D / 2 at the corner's 1.20 V, as the timer does for a cell's output.
set supply 1.20
set slice_nets 0
set slice_net_switching 0.0
foreach inst $slices {
  set pin_iterator [$inst pin_iterator]
  while {[$pin_iterator has_next]} {
    set pin [$pin_iterator next]
    if {[get_property $pin direction] ne "output" || [$pin net] eq "NULL"} {
      continue
    }
    set density [lindex [get_property $pin activity] 0]
    set capacitance [[$pin net] capacitance $scene max]
    set slice_net_switching [expr {$slice_net_switching + 0.5 * $capacitance * $supply * $supply * $density}]
    incr slice_nets
  }
  $pin_iterator finish
}

# The registers' internal power with the clock alone: every other pin's density is set to zero, its duty kept
# so that the state-dependent clock tables see the same states. The duties are all read before the first
# change, since a read after a change propagates the activities again.
set quiet_pins {}
foreach inst $registers {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] ne "CLK" && ![$pin is_pwr_gnd]} {
      lappend quiet_pins $pin [lindex [get_property $pin activity] 1]
    }
  }
}
foreach {pin duty} $quiet_pins {
  sta::set_power_pin_activity $pin 0 $duty
}
set clock_pin_internal 0.0
foreach inst $registers {
  set clock_only [lindex [sta::instance_power $inst $scene] 0]
  set id [[sta::sta_to_db_inst $inst] getId]
  lassign [dict get $power $id] internal switching leakage
  dict set power $id [list [expr {$internal - $clock_only}] $switching $leakage]
  set clock_pin_internal [expr {$clock_pin_internal + $clock_only}]
}

# Sums by group, by repair name, and of the tree buffers by master and fanout
proc add {table key values {cells 1}} {
  upvar $table sums
  if {![dict exists $sums $key]} {
    dict set sums $key [list 0 0.0 0.0 0.0]
  }
  lassign [dict get $sums $key] count internal switching leakage
  lassign $values add_internal add_switching add_leakage
  dict set sums $key [list [expr {$count + $cells}] [expr {$internal + $add_internal * 1e3}] \
    [expr {$switching + $add_switching * 1e3}] [expr {$leakage + $add_leakage * 1e3}]]
}

set groups [dict create]
set repairs [dict create]
set masters [dict create]
set fanouts [dict create]
set heads [dict create]
set trunks [dict create]
set root_names {}
set logic_kinds [dict create]
dict for {id values} $power {
  set key [dict get $group $id]
  add groups $key $values
  set inst [dict get $db_insts $id]
  set leaf [leaf_name $inst]
  if {$key eq "root"} {
    lappend root_names [$inst getName]
  } elseif {$key eq "trunk"} {
    regexp {(clk_trunk|clk_tap|clkrep_split|clk_delay)_} [$inst getName] -> prefix
    add trunks $prefix $values
  } elseif {$key eq "repair"} {
    regexp $repair_pattern $leaf -> prefix
    add repairs $prefix $values
  } elseif {$key eq "logic"} {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      dict incr logic_kinds ties
    } elseif {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
      dict incr logic_kinds "antenna diodes"
    } elseif {[regexp {^_[0-9]+_$|\$} $leaf]} {
      dict incr logic_kinds "synthesis cells"
    } else {
      dict incr logic_kinds "other ([$inst getName])"
    }
  }
  if {[regexp {(^|/)clkbuf_} [$inst getName]] && [dict exists $clock_cells $id]} {
    add heads [lindex [tree_place $inst] 1] $values
    add masters [[$inst getMaster] getName] $values
    set fanout [llength [loads [output_net $inst]]]
    set bin [expr {$fanout == 0 ? "0" : $fanout == 1 ? "1" : $fanout <= 3 ? "2-3" : $fanout <= 5 ? "4-5" :
      $fanout <= 8 ? "6-8" : ">8"}]
    add fanouts $bin $values
  }
}
add groups clock_pins [list $clock_pin_internal $clock_pin_switching 0.0] [llength $registers]

# Rows in order
set labels {
  registers "registers (data part)"
  clock_gates "clock gates"
  macros "SRAM macros"
  repair "repair buffers"
  logic "other logic"
  root "clock root"
  trunk "trunk, taps and tap delays"
  leaf "tree leaf buffers (clkbuf)"
  delay "tree delay buffers (delaybuf)"
  clock_other "other clock cells"
  clock_pins "register clock pins"
}
proc row_order {keys} {
  set levels [lsort -integer [lmap key $keys {
    if {![regexp {^level ([0-9]+)$} $key -> level]} {
      continue
    }
    set level
  }]]
  set order {}
  foreach key [concat {registers clock_gates macros repair logic root trunk} [lmap level $levels {
    string cat "level " $level
  }] {leaf delay clock_other clock_pins}] {
    if {$key in $keys} {
      lappend order $key
    }
  }
  return $order
}
proc label {key} {
  if {[regexp {^level ([0-9]+)$} $key -> level]} {
    return "tree level $level (clkbuf)"
  }
  return [dict get $::labels $key]
}
set clock_keys_pattern {^(root|trunk|level .*|leaf|delay|clock_other|clock_pins)$}

proc total_of {sums} {
  lassign [sum_rows $sums .*] count internal switching leakage
  expr {$internal + $switching + $leakage}
}

# Sum of the rows whose keys match. The register clock pins count as cells in their own row alone.
proc sum_rows {sums pattern} {
  lassign {0 0.0 0.0 0.0} count internal switching leakage
  dict for {key values} $sums {
    if {![regexp $pattern $key]} {
      continue
    }
    lassign $values add_count add_internal add_switching add_leakage
    if {$key ne "clock_pins" || $pattern eq {^clock_pins$}} {
      incr count $add_count
    }
    set internal [expr {$internal + $add_internal}]
    set switching [expr {$switching + $add_switching}]
    set leakage [expr {$leakage + $add_leakage}]
  }
  return [list $count $internal $switching $leakage]
}

# Table of one set of sums in mW, with the totals of other sets (parts) beside it
proc table {title sums {parts {}}} {
  set heading [format "%-34s %6s %9s %9s %9s %9s %6s" group cells internal switching leakage total share]
  foreach {name part} $parts {
    append heading [format " %9s" $name]
  }
  set rows {}
  foreach key [row_order [dict keys $sums]] {
    set name [label $key]
    if {[regexp $::clock_keys_pattern $key]} {
      if {"clock network" ni $rows} {
        lappend rows "clock network" {}
      }
      set name "  $name"
    }
    lappend rows $name "^$key\$"
  }
  lappend rows "clock network (cells, pins)" $::clock_keys_pattern total .*

  set total [total_of $sums]
  set lines [list $title $heading]
  foreach {name pattern} $rows {
    if {$pattern eq ""} {
      lappend lines $name
      continue
    }
    lassign [sum_rows $sums $pattern] count internal switching leakage
    set sum [expr {$internal + $switching + $leakage}]
    set line [format "%-34s %6d %9.3f %9.3f %9.4f %9.3f %5.1f%%" $name $count $internal $switching $leakage \
      $sum [expr {100.0 * $sum / $total}]]
    foreach {part_name part} $parts {
      lassign [sum_rows $part $pattern] - part_internal part_switching part_leakage
      append line [format " %9.3f" [expr {$part_internal + $part_switching + $part_leakage}]]
    }
    lappend lines $line
  }
  return $lines
}

proc short_table {title sums order} {
  set lines [list $title [format "  %-20s %6s %9s %6s" "" cells total share]]
  set total [total_of $sums]
  foreach key $order {
    if {![dict exists $sums $key]} {
      continue
    }
    lassign [dict get $sums $key] count internal switching leakage
    set sum [expr {$internal + $switching + $leakage}]
    lappend lines [format "  %-20s %6d %9.3f %5.1f%%" $key $count $sum [expr {100.0 * $sum / $total}]]
  }
  return $lines
}

# Sign-off's figures
package require json
set channel [open $report]
set figures [dict get [json::json2dict [read $channel]] figures]
close $channel
set signoff_total [dict get $figures power_mw]
set signoff_own [expr {[dict get $figures internal_power_mw] + [dict get $figures switching_power_mw] + \
  [dict get $figures leakage_power_mw]}]

# Report
set own_total [total_of $groups]
set out {}
lappend out "$design power at $corner with the bench activity of sign-off's power check"
lappend out "  database    $db_file"
lappend out "  parasitics  $spef"
lappend out "  liberty     [file tail $::env(POWER_LIBERTY)] [join [lmap file $macro_libs {file tail $file}]]"
lappend out "  activity    $activity"
lappend out ""

if {$design eq "ete_top"} {
  # The slices are blocks here; sign-off counts each with its own run's power, and so does this table
  set slice_count [llength $slices]
  set slice_sums [dict create]
  set channel [open $::env(POWER_SLICE_TABLE)]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "group"} {
      lassign $fields - key count internal switching leakage
      dict set slice_sums $key [list [expr {$count * $slice_count}] [expr {$internal * $slice_count}] \
        [expr {$switching * $slice_count}] [expr {$leakage * $slice_count}]]
    } elseif {[lindex $fields 0] eq "database"} {
      set slice_db [lindex $fields 1]
    }
  }
  close $channel
  set whole $slice_sums
  dict for {key values} $groups {
    lassign $values count internal switching leakage
    if {[dict exists $whole $key]} {
      lassign [dict get $whole $key] add_count add_internal add_switching add_leakage
    } else {
      lassign {0 0.0 0.0 0.0} add_count add_internal add_switching add_leakage
    }
    dict set whole $key [list [expr {$count + $add_count}] [expr {$internal + $add_internal}] \
      [expr {$switching + $add_switching}] [expr {$leakage + $add_leakage}]]
  }
  set whole_total [total_of $whole]
  lappend out [format "own logic   %8.3f mW, sign-off %8.3f mW, difference %+.6f mW" $own_total $signoff_own \
    [expr {$own_total - $signoff_own}]]
  lappend out [format "whole top   %8.3f mW, sign-off %8.3f mW, difference %+.6f mW" $whole_total \
    $signoff_total [expr {$whole_total - $signoff_total}]]
  lappend out "  slices: $slice_count x [format %.3f [expr {[total_of $slice_sums] / $slice_count}]] mW from\
    $slice_db"
  lappend out ""
  lappend out {*}[table "top's own logic (mW)" $groups]
  lappend out ""
  lappend out {*}[table "whole top (mW)" $whole [list own $groups slices $slice_sums]]
} else {
  lappend out [format "total %8.3f mW, sign-off %8.3f mW, difference %+.6f mW" $own_total $signoff_total \
    [expr {$own_total - $signoff_total}]]
  lappend out ""
  lappend out {*}[table "$design (mW)" $groups]
}
lappend out ""
lappend out [format "register clock pins: internal %.3f mW of the registers with CLK alone toggling,\
  switching %.3f mW as the pins' share of %d clock nets" [expr {$clock_pin_internal * 1e3}] \
  [expr {$clock_pin_switching * 1e3}] $clock_pin_nets]
lappend out "clock root: [join [lsort $root_names] {, }]"
lappend out "other logic: [join [lmap {kind count} [lsort -stride 2 -index 0 $logic_kinds] {
  string cat $count " " $kind
}] {, }]"
if {$design eq "ete_top"} {
  lappend out [format "nets driven by the slices at the top: %d, switching %.3f mW (estimate, in neither figure)" \
    $slice_nets [expr {$slice_net_switching * 1e3}]]
}
lappend out ""
lappend out {*}[short_table "repair buffers by name (mW)" $repairs [lsort [dict keys $repairs]]]
lappend out ""
if {[dict size $trunks] > 0} {
  lappend out {*}[short_table "trunk and taps by name (mW)" $trunks {clk_trunk clk_tap clkrep_split clk_delay}]
  lappend out ""
}
lappend out {*}[short_table "tree buffers (clkbuf) by master (mW)" $masters [lsort [dict keys $masters]]]
lappend out ""
lappend out {*}[short_table "tree buffers (clkbuf) by fanout (mW)" $fanouts {0 1 2-3 4-5 6-8 >8}]
lappend out ""
lappend out {*}[short_table "tree buffers (clkbuf) below a clock gate or not (mW)" $heads {ungated gated}]

set channel [open $::env(POWER_TABLE).txt w]
puts $channel [join $out \n]
close $channel
puts [join $out \n]

# Group sums for the top's table
set channel [open $::env(POWER_TABLE).tsv w]
puts $channel "database\t$db_file"
dict for {key values} $groups {
  puts $channel [join [concat group [list $key] $values] \t]
}
close $channel
puts "power: [expr {[clock seconds] - $started}] s"
