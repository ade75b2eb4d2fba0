# Flat timing of ete_top with its four slices, one mode and one corner per session

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
puts "FLAT $mode $corner"
foreach file [concat $::env(FLAT_LIBS) $::env(FLAT_SLICE_NETLIST) $::env(FLAT_SLICE_SPEF) \
                $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF)] {
  if {![file readable $file]} {
    puts "FLAT FAIL $mode $corner: $file is missing"
    exit 1
  }
}
if {[info exists ::env(FLAT_NOTES)]} {
  foreach file $::env(FLAT_NOTES) {
    set channel [open $file]
    puts "note: [string trim [read $channel]]"
    close $channel
  }
}

# Libraries and netlists
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design ete_top

# Leaf cells without a Liberty view
# The linker makes a black box of them, which would hide their paths.
set unbound {}
foreach inst [get_cells -hierarchical *] {
  if {![get_property $inst is_hierarchical] && [get_property $inst liberty_cell] in {"" NULL}} {
    lappend unbound [get_property $inst ref_name]
  }
}
if {[llength $unbound]} {
  puts "FLAT FAIL $mode $corner: [llength $unbound] instances without timing views ([join [lsort -unique $unbound] {, }])"
  exit 1
}

# Parasitics
# Sign-off writes a flat layout's SPEF with a bar as divider, since its names hold slashes. The Verilog reader
# keeps those slashes escaped, so each such file is read through a copy with escaped slashes and the usual
# divider. The slice's file is read once for each instance.
proc read_parasitics {level file args} {
  if {![dict exists $::readable $level]} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    dict set ::readable $level $file
    if {[regexp -line {^\*DIVIDER\s+\|\s*$} $text]} {
      set copy $::env(FLAT_WORK)/[pid]-$level.spef
      set text [string map {/ \\/} $text]
      regsub -line {^\*DIVIDER\s+\|\s*$} $text {*DIVIDER /} text
      set channel [open $copy w]
      puts -nonewline $channel $text
      close $channel
      dict set ::readable $level $copy
      lappend ::copies $copy
    }
  }
  read_spef {*}$args [dict get $::readable $level]
}
set readable [dict create]
set copies {}
file mkdir $::env(FLAT_WORK)
read_parasitics top $::env(FLAT_TOP_SPEF)
foreach slice $slices {
  read_parasitics slice $::env(FLAT_SLICE_SPEF) -path $slice
}
file delete {*}$copies

# Constraints of the top, with the tree built
set ::clock_tree_built 1
source sdc/ete_top_$mode.sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set failures {}

# Annotation
# The tree's dummy loads and unused inputs drive no net, and count only where a load is seen.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  puts $annotation
  lappend failures "parasitic annotation not reported"
}
set missing {}
foreach line [split $annotation \n] {
  if {![regexp {^\s*(\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin] && [llength [get_ports -quiet $name]]} {
    set pin [sta::get_port_pin [get_ports $name]]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
    lappend missing $name
  }
}
puts "parasitics: [llength $missing] loaded drivers not fully annotated"
if {[llength $missing]} {
  puts "  [join [lrange $missing 0 9] "\n  "]"
  lappend failures "[llength $missing] loaded drivers without full parasitics"
}

# Slack
# Failing endpoints are counted by the levels that their worst path starts and ends in, with the top's ports
# apart from its own registers.
proc level {object} {
  set name [get_full_name $object]
  if {[regexp {^(u_slice\d)/} $name -> slice]} {
    return $slice
  }
  if {[string first / $name] < 0} {
    return ports
  }
  return top
}
foreach {check side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set count [sta::endpoint_violation_count $side]
  puts [format "%s: worst slack %.3f ns, total negative %.3f ns, %d failing endpoints" $check $worst $total $count]
  if {$worst < 0} {
    lappend failures [format "%s slack %.3f ns" $check $worst]
    set crossings [dict create]
    foreach path_end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
      set from [level [get_property $path_end startpoint]]
      set to [level [get_property $path_end endpoint]]
      dict incr crossings "$from to $to"
    }
    dict for {crossing count} $crossings {
      puts "  $crossing: $count failing endpoints"
    }
    report_checks -path_delay $side -slack_max 0 -group_path_count 10 -format end
    report_checks -path_delay $side -fields {slew cap fanout} -digits 3
  }
}

# Clock arrival across the levels
# Latest rising arrival at each register clock pin of core_clk, and at each macro's clock pin, by level.
# Sign-off judges skew at each level's own registers only, so the offsets between the levels show only here.
proc arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}
set groups [dict create]
foreach pin [all_registers -clock core_clk -clock_pins] {
  set time [arrival $pin]
  if {$time ne ""} {
    dict lappend groups [level $pin] $time
  }
}
set macro_cells [get_cells -quiet -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *]
foreach pin [get_pins -quiet -of_objects $macro_cells -filter "lib_pin_name == A_CLK"] {
  set time [arrival $pin]
  if {$time ne ""} {
    dict lappend groups "[level $pin] macros" $time
  }
}
set means [dict create]
foreach level [concat top $slices] {
  foreach group [list $level "$level macros"] {
    if {![dict exists $groups $group]} {
      lappend failures "no core_clk arrival at the [expr {$group eq $level ? {registers} : {macros}}] of $level"
      continue
    }
    set times [dict get $groups $group]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set means $group $mean
    puts [format "core_clk insertion %-15s %5d pins  min %.3f  mean %.3f  max %.3f ns" $group [llength $times] \
            [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
  }
}
set measured [lmap level [concat top $slices] {dict exists $means $level}]
if {0 ni $measured} {
  set registers [concat {*}[lmap level [concat top $slices] {dict get $groups $level}]]
  set offsets [lmap slice $slices {expr {[dict get $means $slice] - [dict get $means top]}}]
  puts [format "core_clk slice registers against the top's: mean offset %s ns, skew over all registers %.3f ns" \
          [join [lmap offset $offsets {format %+.3f $offset}] " "] \
          [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]]
}

# Verdict
if {[llength $failures]} {
  puts "FLAT FAIL $mode $corner: [join $failures {; }]"
  exit 1
}
puts "FLAT PASS $mode $corner"
exit 0
