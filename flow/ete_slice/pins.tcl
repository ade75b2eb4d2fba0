# Slice pins

# Everything but the frame output is on the north edge. The spine's pins (scan, configuration, membership,
# events, reset, clock) take the west part, under the spine's entry from the top block; the frame input takes
# the east part, above the channel beside the translation macros. The frame output spreads along the south
# edge above the MAC cluster. Every pin is on Metal4 on the 0.48 um track grid.
set die [[ord::get_db_block] getDieArea]
set die_width [expr {[$die dx] / 1000.0}]
set north [expr {[$die yMax] / 1000.0}]
set south [expr {[$die yMin] / 1000.0}]
set edge_space 20.0

proc ::place_group {ports y from to} {
  set names [lsort -dictionary [lmap port [get_ports $ports] {get_full_name $port}]]
  set step [expr {($to - $from) / [llength $names]}]
  set index 0
  foreach name $names {
    set x [expr {round(($from + ($index + 0.5) * $step) / 0.48) * 0.48}]
    place_pin -pin_name $name -layer Metal4 -location [list $x $y] -pin_size {0.30 1.00} -force_to_die_boundary
    incr index
  }
}

# North edge, west to east
set spine_end [expr {0.5 * $die_width}]
place_group {scan_en scan_mode scan_in[*] scan_out[*] cfg_* mbr_* evt_* core_rst_n core_clk} \
  $north $edge_space $spine_end
place_group {bm_*} $north $spine_end [expr {$die_width - $edge_space}]

# South edge
place_group {mac_*} $south $edge_space [expr {$die_width - $edge_space}]
