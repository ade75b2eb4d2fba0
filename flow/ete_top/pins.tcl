# Top pins

# Frame pins stand exactly above and below their slice's own pins, so the frame crosses the spine and the
# south margin in straight Metal4 wires. Clocks, resets, APB and scan take the west edge on Metal3, in the
# band between the two pairs of membership banks where the APB slave and registers sit.
source $::env(FLOW_DIR)/layout.tcl
set block [ord::get_db_block]
set die [$block getDieArea]
set north [expr {[$die yMax] / 1000.0}]
set south [expr {[$die yMin] / 1000.0}]
set west [expr {[$die xMin] / 1000.0}]

# Frames, slice by slice
set slice_master [[ord::get_db] findMaster $::env(SLICE)]
set slices [instances_of $block $::env(SLICE)]
set index 0
foreach name $slices {
  lassign [slice_origin $block $index [llength $slices]] origin_x origin_y
  foreach {prefix edge y} [list bm north $north mac south $south] {
    foreach port [get_ports "$prefix${index}_*"] {
      set top_name [get_full_name $port]
      set slice_pin [regsub "^$prefix$index" $top_name $prefix]
      set box [[$slice_master findMTerm $slice_pin] getBBox]
      set x [expr {$origin_x + ([$box xMin] + [$box xMax]) / 2000.0}]
      place_pin -pin_name $top_name -layer Metal4 -location [list $x $y] -pin_size {0.30 1.00} -force_to_die_boundary
    }
  }
  incr index
}

# West edge, south to north
set height [expr {[[[ord::get_db] findMaster $::env(SRAM)] getHeight] / 1000.0}]
set core [$block getCoreArea]
set band_bottom [expr {[$core yMin] / 1000.0 + 2 * $height + $::env(BANK_CHANNEL)}]
set band_top [expr {[$core yMax] / 1000.0 - 2 * $height - $::env(BANK_CHANNEL)}]
set names {}
foreach group {{scan_en scan_mode scan_in[*] scan_out[*]} {core_rst_n core_clk apb_clk apb_rst_n} {apb_*}} {
  foreach name [lsort -dictionary [lmap port [get_ports $group] {get_full_name $port}]] {
    if {$name ni $names} {
      lappend names $name
    }
  }
}
set step [expr {($band_top - $band_bottom) / [llength $names]}]
set index 0
foreach name $names {
  set y [expr {round(($band_bottom + ($index + 0.5) * $step) / 0.42) * 0.42}]
  place_pin -pin_name $name -layer Metal3 -location [list $west $y] -pin_size {1.00 0.30} -force_to_die_boundary
  incr index
}
