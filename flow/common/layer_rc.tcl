# Wire parasitics for estimates, at sign-off's corners

# Sign-off extracts with the kit's nominal rules and takes capacitance times 1.12 at the slow corner and 0.88 at
# the fast one. The flow's estimates use the kit's layer values with the same factors, so repair aims at the
# slack that sign-off reads. With the nominal values, a routed slice read -0.74 ns in the flow and -1.36 ns in
# sign-off.
set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $channel] \n]
close $channel

#
# Metal5 may be given its own value (METAL5_CAPACITANCE, pF/um). The kit's estimate gives it 0.086 fF/um, but
# nets routed mostly on Metal5 extract at 0.16 fF/um in the slice and 0.19 to 0.20 fF/um in the top (runs
# slice-31 and top-19, sign-off's nominal extraction against each net's routed length by layer; Metal2 to
# Metal4 read at or under the kit's values). Global routing puts the top's long nets there, so its repair at
# global route saw them at half their load: a two-input gate in the west block's read multiplexer drove 339 um
# of Metal5 estimated at 42 fF and extracted at 101 fF, and the path went from +1.72 ns at global route to
# -0.28 ns at sign-off; the two registers over 300 fF drove 410 um and 1050 um of Metal5 (run top-19).
set metal5_capacitance {}
if {[info exists ::env(METAL5_CAPACITANCE)] && $::env(METAL5_CAPACITANCE) ne ""} {
  set metal5_capacitance $::env(METAL5_CAPACITANCE)
}
foreach {corner factor} {slow 1.12 fast 0.88} {
  foreach line $rc_lines {
    set words [string trim $line]
    if {[lindex $words 0] ni {set_layer_rc set_wire_rc}} {
      continue
    }
    set index [lsearch -exact $words -capacitance]
    if {$index >= 0} {
      incr index
      set value [lindex $words $index]
      if {$metal5_capacitance ne {} && [lindex $words 0] eq "set_layer_rc"
          && [lindex $words [expr {[lsearch -exact $words -layer] + 1}]] eq "Metal5"} {
        set value $metal5_capacitance
      }
      lset words $index [expr {$value * $factor}]
    }
    {*}$words -corner $corner
  }
}

# Long clock wires
# The top's trunk nets read 0.65 ohm/um and 0.17 fF/um once routed (run top-11), on Metal4 and Metal5, where the
# platform estimates every clock wire at 2.49 ohm/um. Balanced on that estimate, the taps near the clock pin got
# up to 0.8 ns too much delay (run top-13). CLOCK_WIRE_LAYER gives clock wires that layer's values instead.
if {[info exists ::env(CLOCK_WIRE_LAYER)] && $::env(CLOCK_WIRE_LAYER) ne ""} {
  set clock_rc {}
  foreach line $rc_lines {
    set words [string trim $line]
    if {[lindex $words 0] eq "set_layer_rc" && [lindex $words [expr {[lsearch -exact $words -layer] + 1}]] eq $::env(CLOCK_WIRE_LAYER)} {
      set clock_rc [list [lindex $words [expr {[lsearch -exact $words -resistance] + 1}]] \
        [lindex $words [expr {[lsearch -exact $words -capacitance] + 1}]]]
    }
  }
  if {$clock_rc eq {}} {
    error "layer_rc: no values for clock layer $::env(CLOCK_WIRE_LAYER)"
  }
  foreach {corner factor} {slow 1.12 fast 0.88} {
    set_wire_rc -clock -corner $corner -resistance [lindex $clock_rc 0] \
      -capacitance [expr {[lindex $clock_rc 1] * $factor}]
  }
}
