# Wire parasitics for estimates, at sign-off's corners

# Sign-off extracts with the kit's nominal rules and takes capacitance times 1.12 at the slow corner and 0.88 at
# the fast one. The flow's estimates use the kit's layer values with the same factors, so repair aims at the
# slack that sign-off reads. With the nominal values, a routed slice read -0.74 ns in the flow and -1.36 ns in
# sign-off.
set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $channel] \n]
close $channel

foreach {corner factor} {slow 1.12 fast 0.88} {
  foreach line $rc_lines {
    set words [string trim $line]
    if {[lindex $words 0] ni {set_layer_rc set_wire_rc}} {
      continue
    }
    set index [lsearch -exact $words -capacitance]
    if {$index >= 0} {
      incr index
      lset words $index [expr {[lindex $words $index] * $factor}]
    }
    {*}$words -corner $corner
  }
}
