# core_clk trunk along the spine, with the tree builder confined to the taps

# The trunk runs east from the west clock pin at the pin's height to the spine's west end, then along the
# middle of the spine to the last slice's clock pin, one buffer every TRUNK_SPACING. Each group of sinks
# hangs on a tap buffer of its own, fed from the nearest trunk buffer: the west block's registers, the clock
# gates, each membership bank, the spine registers over each slice, and each slice's core_clk pin.
# clock_tree_synthesis then builds only below the taps and behind the clock gates, and the taps are balanced
# after it (clock_balance.tcl).
source $::env(FLOW_DIR)/layout.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]
set clock_net [[$block findBTerm core_clk] getNet]
set trunk_cell $::env(TRUNK_CELL)
set tap_cell $::env(TAP_CELL)

# Slices and spine
set slices [lmap name [instances_of $block $::env(SLICE)] {$block findInst $name}]
set spine_y [expr {([[[lindex $slices 0] getBBox] yMax] + [$core yMax]) / 2}]
set channel [expr {round($::env(SLICE_CHANNEL) * 1000)}]
set spine_west [expr {[[[lindex $slices 0] getBBox] xMin] - $channel / 2}]

# Sinks by group
# Each membership bank takes a tap of its own beside its clock pin. With one tap for all eight, the
# tree builder left a single net 1.4 mm tall, whose slew at global route raised the banks' hold time to
# 1.6 ns.
set banks [instances_of $block $::env(SRAM)]
set groups {west {}}
foreach index [lsearch -all $slices *] {
  dict set groups spine$index {}
  dict set groups slice$index {}
}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq $::env(SLICE)} {
    dict lappend groups slice[lsearch $slices $inst] $iterm
  } elseif {$master eq $::env(SRAM)} {
    dict lappend groups bank[lsearch $banks [$inst getName]] $iterm
  } else {
    lassign [$iterm getAvgXY] found x y
    set group west
    if {$x >= $spine_west} {
      foreach slice $slices index [lsearch -all $slices *] {
        if {$x >= [[$slice getBBox] xMin] - $channel / 2 && $x < [[$slice getBBox] xMax] + $channel / 2} {
          set group spine$index
        }
      }
    }
    # Clock gates take a tap apart from the registers, so that the two can be balanced
    if {[$inst findITerm GCLK] ne "NULL"} {
      append group _gated
    }
    dict lappend groups $group $iterm
  }
}

# Trunk points: from the pin east at its height, north to the spine, east along it
lassign [[$block findBTerm core_clk] getFirstPinLocation] found pin_x pin_y
set start_x [expr {[$core xMin] + 2000}]
set last_pin [[lindex $slices end] findITerm core_clk]
lassign [$last_pin getAvgXY] found end_x end_y
set spacing [expr {round($::env(TRUNK_SPACING) * 1000)}]
set points [list [list $start_x $pin_y]]
for {set x [expr {$start_x + $spacing}]} {$x < $spine_west} {incr x $spacing} {
  lappend points [list $x $pin_y]
}
for {set y [expr {$pin_y + $spacing}]} {$y < $spine_y} {incr y $spacing} {
  lappend points [list $spine_west $y]
}
for {set x $spine_west} {$x <= $end_x} {incr x $spacing} {
  lappend points [list $x $spine_y]
}

# Trunk buffers, the first at the pin. Each new buffer takes every load of the net before it.
set trunk_nets {}
set net $clock_net
set index 0
foreach point $points {
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    sta::find_pin [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]
  }]
  set made [insert_buffer -buffer_cell $trunk_cell -net [$net getName] -load_pins $loads \
    -location [lmap value $point {expr {$value / 1000.0}}] -buffer_name clk_trunk_$index -net_name clk_trunk_net_$index]
  set net [[[sta::sta_to_db_inst $made] findITerm X] getNet]
  lappend trunk_nets $net
  incr index
}
puts "clock_trunk: [llength $points] trunk buffers of $trunk_cell, [expr {$spacing / 1000.0}] um apart"

# Taps, each fed from the trunk buffer nearest its sinks' centre
proc ::nearest_trunk {nets x y} {
  set best {}
  set distance {}
  foreach net $nets {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    lassign [$driver getLocation] driver_x driver_y
    set length [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance eq {} || $length < $distance} {
      set best $net
      set distance $length
    }
  }
  return $best
}

set ::clock_taps {}
dict for {group iterms} $groups {
  if {[llength $iterms] == 0} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $iterms]}]
  set y [expr {$sum_y / [llength $iterms]}]
  if {[string match slice* $group]} {
    set y $spine_y
  }
  set feed [nearest_trunk $trunk_nets $x $y]
  # Pins are found by their exact names, since get_pins would read the brackets in them as a pattern
  set loads [lmap iterm $iterms {sta::find_pin [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]}]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $feed
  }
  set tap [sta::sta_to_db_inst [insert_buffer -buffer_cell $tap_cell -net [$feed getName] -load_pins $loads \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name clk_tap_$group -net_name clk_tap_net_$group]]
  # The tree builder skips a net whose driver came from timing repair (CTS-0105), so the tap joins the netlist
  $tap setSourceType NETLIST
  dict set ::clock_taps $group $tap
  puts "clock_trunk: tap $group, [llength $iterms] sinks, fed by [$feed getName]"
}

# The tree is built below the taps and behind every clock gate, and on apb_clk from its pin, without dummy loads
# (they only add capacitance to leaf buffers; runs/cells-01-growth.rst)
set gated {}
foreach inst [$block getInsts] {
  set gclk [$inst findITerm GCLK]
  if {$gclk ne "NULL" && [$gclk getNet] ne "NULL"} {
    lappend gated [[$gclk getNet] getName]
  }
}
set apb_net [[[$block findBTerm apb_clk] getNet] getName]
set tap_nets [lmap tap [dict values $::clock_taps] {[[$tap findITerm X] getNet] getName}]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -balance_levels -dont_use_dummy_load \
  -root_buf $::env(CTS_BUILD_CELL) -buf_list $::env(CTS_BUILD_CELL) -sink_clustering_buffer $::env(CTS_BUILD_CELL) \
  -clk_nets [join [concat $tap_nets $gated [list $apb_net]]]]
puts "clock_trunk: tree built on [llength $tap_nets] taps, [llength $gated] gated nets and $apb_net"
