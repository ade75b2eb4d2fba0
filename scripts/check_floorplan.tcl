# Floorplan and scan check of a placed database against its level's targets

# Reads CHECK_ODB and CHECK_TARGETS, with the flow's settings from the environment (MAX_ROUTING_LAYER,
# MACRO_PLACE_HALO, SCAN_CHAINS, SCAN_SYNC_FIRST, STRAP_PITCH, STRAP_OFFSET, FLOW_SDC, SLOW_LIB_FILES).
# Every fault is printed as a FAIL line; the session exits with 1 if there is any.
source $::env(CHECK_TARGETS)
set faults 0
proc fail {check message} {
  global faults
  puts "FAIL $check: $message"
  incr faults
}
proc um {value} {
  return [expr {$value / 1000.0}]
}

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Utilization
# A hardened block counts with the cells and macros of its own placed database (block_areas in the targets),
# not with its outline.
set content [dict create]
if {[info exists block_areas]} {
  foreach {name file} $block_areas {
    set channel [open $file]
    dict set content $name [string trim [read $channel]]
    close $channel
  }
}
set cell_area 0.0
set macro_list {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  if {[dict exists $content [$master getName]]} {
    set cell_area [expr {$cell_area + [dict get $content [$master getName]]}]
  } else {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  if {[$master isBlock]} {
    lappend macro_list $inst
  }
}
if {[info exists ::env(REPORTS_DIR)]} {
  set channel [open $::env(REPORTS_DIR)/placed_cell_area.txt w]
  puts $channel [format %.1f $cell_area]
  close $channel
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization_now [expr {$cell_area / $core_area}]
lassign $utilization low high
if {$utilization_now < $low || $utilization_now > $high} {
  fail utilization [format "%.1f%% of the core, target %.0f%% to %.0f%%" [expr {100 * $utilization_now}] [expr {100 * $low}] [expr {100 * $high}]]
}
puts [format "utilization %.1f%%" [expr {100 * $utilization_now}]]

# Macros: count, orientation, legality, keep-out
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
if {$halo < $keepout} {
  fail keepout "MACRO_PLACE_HALO is $halo um, target $keepout um"
}
foreach {master_name orientations} $macros {
  set found {}
  foreach inst $macro_list {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set found [lsort -dictionary -index 0 $found]
  if {[llength $found] != [llength $orientations]} {
    fail macros "[llength $found] instances of $master_name, target [llength $orientations]"
  }
  foreach entry $found wanted $orientations {
    lassign $entry name inst
    if {$inst eq "" || $wanted eq ""} {
      continue
    }
    if {[$inst getOrient] ne $wanted} {
      fail orientation "$name is [$inst getOrient], target $wanted"
    }
  }
}
foreach inst $macro_list {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    fail macros "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail macros "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail macros "$name is off the manufacturing grid"
  }
  foreach other $macro_list {
    set area [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] &&
        [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
      fail macros "$name overlaps [$other getName]"
    }
  }
}
set keepout_dbu [expr {round($keepout * 1000)}]
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macro_list {
    set area [$macro getBBox]
    if {[$box xMax] > [$area xMin] - $keepout_dbu && [$box xMin] < [$area xMax] + $keepout_dbu &&
        [$box yMax] > [$area yMin] - $keepout_dbu && [$box yMin] < [$area yMax] + $keepout_dbu} {
      incr intruders
      if {$intruders <= 5} {
        fail keepout "[$inst getName] lies within $keepout um of [$macro getName]"
      }
    }
  }
}

# Pins
set edges [dict create north [$die yMax] south [$die yMin] west [$die xMin] east [$die xMax]]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side ""
  foreach {edge patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
        break
      }
    }
    if {$side ne ""} {
      break
    }
  }
  if {$side eq ""} {
    fail pins "$name has no target edge"
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail pins "$name is not placed"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set at [dict get $edges $side]
  set touches [expr {$side in {north south} ? ([$box yMin] == $at || [$box yMax] == $at) : ([$box xMin] == $at || [$box xMax] == $at)}]
  if {!$touches} {
    fail pins "$name is not on the $side edge"
  }
}

# Layers
if {$::env(MAX_ROUTING_LAYER) ne $top_layer} {
  fail layers "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), target $top_layer"
}
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
if {[[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel] > $top_level} {
  fail layers "MIN_ROUTING_LAYER $::env(MIN_ROUTING_LAYER) lies above $top_layer"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layer [[$via getTopLayer] getName]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      if {$layer in $forbidden_layers} {
        fail layers "[$net getName] has a supply shape on $layer"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] in $forbidden_layers} {
        fail layers "port [$bterm getName] has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}

# Supplies: every supply pin on a net of its kind, and each supply net with pins on the strap layer
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr loose
        if {$loose <= 5} {
          fail supplies "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
      }
    }
  }
}
if {[info exists ::env(STRAP_PITCH)] && $::env(STRAP_PITCH) != $strap_pitch} {
  fail supplies "STRAP_PITCH is $::env(STRAP_PITCH) um, target $strap_pitch um"
}
set half_pitch [expr {$strap_pitch / 2.0}]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail supplies "no net $name"
    continue
  }
  set pins 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $supply_pin_layer} {
          incr pins
        }
      }
    }
  }
  if {$pins == 0} {
    fail supplies "$name has no pin on $supply_pin_layer"
  }
  set phases {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $supply_pin_layer && [$box getDY] > [$box getDX]} {
        set centre [expr {([$box xMin] + [$box xMax]) / 2000.0}]
        lappend phases [format %.3f [expr {fmod($centre, $half_pitch)}]]
      }
    }
  }
  if {![dict size $content] && [llength [lsort -unique $phases]] > 1} {
    fail supplies "$name straps on $supply_pin_layer are off a common $strap_pitch um pitch: phases [lsort -unique $phases]"
  }
}

# Hardened blocks: each of their supply straps lies exactly under one of this level's
foreach inst $macro_list {
  if {![dict exists $content [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] origin_x origin_y
  foreach name {VDD VSS} {
    set covers {}
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $supply_pin_layer} {
          lappend covers [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
      }
    }
    foreach mpin [[[$inst getMaster] findMTerm $name] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
          continue
        }
        set left [expr {$origin_x + [$box xMin]}]
        set right [expr {$origin_x + [$box xMax]}]
        set found 0
        foreach cover $covers {
          lassign $cover cover_left cover_right cover_bottom cover_top
          if {$cover_left == $left && $cover_right == $right &&
              $cover_bottom <= $origin_y + [$box yMin] && $cover_top >= $origin_y + [$box yMax]} {
            set found 1
            break
          }
        }
        if {!$found} {
          fail supplies "[$inst getName] $name strap at x [um $left] has no $supply_pin_layer strap exactly over it"
        }
      }
    }
  }
}

# Scan chains
proc buffered {net} {
  # The net and every net behind buffers on it, as repair leaves a high-fanout net
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $nets
}
set scan_enable [buffered [[$block findBTerm scan_en] getNet]]
set domain [dict create]
foreach {clock count} $chains {
  foreach cell [all_registers -clock $clock -cells] {
    dict set domain [[sta::sta_to_db_inst $cell] getName] $clock
  }
}
proc follow {net} {
  # Scan registers and ports reached from a net, through buffers and delay cells
  set reached {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend reached [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend reached [list register [$iterm getInst]]
      } elseif {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $reached
}
set on_chain [dict create]
set plain [dict keys [dict create {*}$::env(SCAN_CELLS)]]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $plain && [$inst findITerm SCD] eq "NULL"} {
    fail scan "[$inst getName] is not scan-replaced"
  }
  set enable [$inst findITerm SCE]
  if {$enable ne "NULL" && [$enable getNet] ni $scan_enable} {
    fail scan "[$inst getName]/SCE is not on scan_en"
  }
}
foreach {clock chain_numbers} $::env(SCAN_CHAINS) {
  set wanted [dict get $chains $clock]
  if {[llength $chain_numbers] != $wanted} {
    fail scan "SCAN_CHAINS gives $clock [llength $chain_numbers] chains, target $wanted"
  }
  set lengths {}
  foreach chain $chain_numbers {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    while 1 {
      set reached [follow $net]
      if {[llength $reached] != 1} {
        fail scan "chain $chain forks or stops after $length registers ([llength $reached] ends)"
        break
      }
      lassign [lindex $reached 0] kind what
      if {$kind eq "port"} {
        if {$what ne "scan_out\[$chain\]"} {
          fail scan "chain $chain ends at $what"
        }
        break
      }
      set name [$what getName]
      if {[dict exists $on_chain $name]} {
        fail scan "chain $chain meets $name twice"
        break
      }
      dict set on_chain $name $chain
      if {![dict exists $domain $name] || [dict get $domain $name] ne $clock} {
        fail scan "chain $chain ($clock) holds $name of another clock"
      }
      incr length
      set last $name
      set net [[$what findITerm Q] getNet]
    }
    if {$last ne "" && [string match $::env(SCAN_SYNC_FIRST) $last]} {
      fail scan "chain $chain ends on a synchronizer's first stage $last"
    }
    lappend lengths $length
    puts "chain $chain $clock $length registers"
  }
  if {[llength $lengths]} {
    set mean [expr {[tcl::mathop::+ {*}$lengths] / double([llength $lengths])}]
    foreach length $lengths {
      if {$mean > 0 && abs($length - $mean) > $chain_spread * $mean} {
        fail scan "$clock chain lengths $lengths spread beyond [expr {100 * $chain_spread}]%"
        break
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![dict exists $on_chain [$inst getName]]} {
    fail scan "[$inst getName] is on no chain"
  }
}

if {$faults} {
  puts "check_floorplan: $faults faults"
  exit 1
}
puts "check_floorplan: clean"
