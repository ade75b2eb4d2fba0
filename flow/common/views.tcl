# Hand-off SDC, netlists and port and clock figures of one level in one mode

# The mode's own SDC is read on the final database with the extracted parasitics of every corner, as
# sign-off reads it, and written back by the timer with every budget resolved. The clocks' insertion
# delays are measured without the OCV derates.
set design $::env(DESIGN_NAME)
set mode $::env(VIEW_MODE)
set corners {slow typ fast}
set out $::env(VIEW_DIR)

define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(VIEW_ODB)
foreach corner $corners {
  read_spef -corner $corner $out/${design}_$corner.spef
}

set ::clock_tree_built 1
set sdc sdc/${design}_$mode.sdc
sta::redirect_string_begin
read_sdc $sdc
set sdc_log [sta::redirect_string_end]
puts $sdc_log
if {[regexp -nocase {not found|no objects|matched nothing} $sdc_log]} {
  error "views: $sdc names something that does not exist"
}

# Standalone SDC
set written $out/${design}_$mode.sdc
write_sdc -no_timestamp $written.tmp
set channel [open $written.tmp]
set text [read $channel]
close $channel
file delete $written.tmp
set channel [open $written w]
puts $channel "# $design, mode $mode: generated from $sdc on the final database by flow/common/views.tcl"
puts -nonewline $channel $text
close $channel

# Netlists
if {$mode eq "func"} {
  set block [ord::get_db_block]
  set physical {}
  foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    set signals 0
    foreach term [[[ord::get_db] findMaster $master] getMTerms] {
      incr signals [expr {[$term getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
      lappend physical $master
    }
  }
  write_verilog -remove_cells $physical $out/$design.v
  write_verilog -include_pwr_gnd $out/${design}_pg.v
}

# Port budgets
# One line per corner, check and direction: the worst slack in ns, its start and its end. With one path a
# group, the timer returned the second-worst end of a group (core_rst_n to the second synchroniser stage
# at 2.452 ns, where the first stage reads 2.449), so each search keeps 100 ends a group and the least
# slack among them is taken.
set report [open $::env(VIEW_REPORT) w]
proc ::worst_end {args} {
  set worst {}
  foreach end [find_timing_paths {*}$args -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  return $worst
}
proc ::port_line {report corner check direction end} {
  if {$end eq ""} {
    puts $report "port $corner $check $direction none"
    return
  }
  set path [$end path]
  puts $report [format "port %s %s %s %.3f %s %s" $corner $check $direction [expr {[$end slack] * 1e9}] \
    [get_full_name [[$path start_path] pin]] [get_full_name [$path pin]]]
}
foreach corner $corners {
  foreach {check delay} {setup max hold min} {
    port_line $report $corner $check input [worst_end -from [all_inputs -no_clocks] -path_delay $delay \
      -corner $corner]
    port_line $report $corner $check output [worst_end -to [all_outputs] -path_delay $delay -corner $corner]
    set worst [worst_end -path_delay $delay -corner $corner]
    if {$worst ne ""} {
      puts $report [format "worst %s %s %.3f" $corner $check [expr {[$worst slack] * 1e9}]]
    }
  }
}

# Clock insertion delay
# Latency of the rising clock from its port to every register and to the clock pins of each kind of macro, at
# each corner. It includes the delay of the port's driving cell from the SDC, which the timer puts on the port's
# net, so the loads of that net get a line of their own (port_net). The path tags name their corner and clock in
# their second and fourth fields.
unset_timing_derate
sta::worst_slack -max

proc ::clock_arrivals {pin clock} {
  set arrival [dict create]
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    set tag [$path tag]
    if {[string match "*(clock prop)*" $tag] && [lindex $tag 3] eq $clock} {
      set corner [lindex $tag 1]
      set time [expr {[$path arrival] * 1e9}]
      if {![dict exists $arrival $corner] || $time > [dict get $arrival $corner]} {
        dict set arrival $corner $time
      }
    }
  }
  $paths finish
  return $arrival
}

set macro_clocks [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
    if {[get_property $pin is_register_clock]} {
      dict set macro_clocks $master [get_full_name $pin] $pin
    }
  }
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [lindex [get_property $clock sources] 0]
  set source [clock_arrivals $port $name]
  set sinks [dict create registers {} port_net {}]
  set port_net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  foreach pin [get_pins -of_objects [get_nets [$port_net getName]]] {
    if {[get_property $pin direction] eq "input"} {
      dict lappend sinks port_net $pin
    }
  }
  set macro_pins [dict create]
  dict for {master pins} $macro_clocks {
    dict set sinks $master [dict values $pins]
    set macro_pins [dict merge $macro_pins $pins]
  }
  foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
    if {![dict exists $macro_pins [get_full_name $pin]]} {
      dict lappend sinks registers $pin
    }
  }

  dict for {kind pins} $sinks {
    set latency [dict create]
    foreach pin $pins {
      dict for {corner time} [clock_arrivals $pin $name] {
        dict lappend latency $corner [expr {$time - [dict get $source $corner]}]
      }
    }
    foreach corner $corners {
      if {![dict exists $latency $corner]} {
        puts $report "insertion $name $corner $kind 0"
        continue
      }
      set values [dict get $latency $corner]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      puts $report [format "insertion %s %s %s %d %.3f %.3f %.3f %.3f" $name $corner $kind [llength $values] \
        $low $high [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [expr {$high - $low}]]
    }
  }
}
close $report
