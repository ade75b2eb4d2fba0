# Hand-off views read back on their own in OpenSTA: the netlist, the mode's standalone SDC and the parasitics of
# every corner must give the slacks that the database gave with the project's SDC

set design $::env(VIEW_DESIGN)
set mode $::env(VIEW_MODE)
set corners {slow typ fast}
set faults 0
proc ::fault {text} {
  puts "FAIL $text"
  incr ::faults
}

define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(VIEW_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $::env(VIEW_NETLIST)
link_design $design

# Constraints
# Any source command while the SDC is read is a fault, so that the file names no other file of the project,
# the kit or a tool.
rename source views_source
proc ::source {args} {
  error "sources [lindex $args end]"
}
sta::redirect_string_begin
set read_error [catch {read_sdc $::env(VIEW_SDC)} message]
set sdc_log [sta::redirect_string_end]
rename ::source {}
rename views_source source
puts $sdc_log
if {$read_error} {
  fault "sdc: [file tail $::env(VIEW_SDC)] does not stand alone: $message"
} elseif {[regexp -nocase {not found|no objects|matched nothing|error} $sdc_log]} {
  fault "sdc: [file tail $::env(VIEW_SDC)] names something that the netlist lacks"
}
if {$faults} {
  puts "VIEWS CHECK FAIL $design $mode"
  exit 1
}

# Parasitics
# Dummy loads of the clock tree drive no net and have none.
foreach corner $corners {
  read_spef -corner $corner $::env(VIEW_SPEF_DIR)/${design}_$corner.spef
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    fault "spef: no annotation report at $corner"
    continue
  }
  set unannotated {}
  set open 0
  foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && $pin ne "" && [$pin net] eq "NULL"} {
      incr open
    } else {
      lappend unannotated $name
    }
  }
  if {[llength $unannotated]} {
    fault "spef: [llength $unannotated] drivers without parasitics at $corner ([lrange $unannotated 0 4])"
  }
  puts "parasitics $corner: every driven net annotated, $open drivers without a net"
}

# Slacks against the database's
set expected [dict create]
set channel [open $::env(VIEW_REPORT)]
foreach line [split [read $channel] \n] {
  switch [lindex $line 0] {
    port {
      lassign $line - corner check direction slack
      dict set expected "$corner $check $direction" $slack
    }
    worst {
      lassign $line - corner check slack
      dict set expected "$corner $check all" $slack
    }
  }
}
close $channel
if {![dict size $expected]} {
  fault "timing: no slacks in $::env(VIEW_REPORT)"
}

# The least slack among 100 ends a group: with one path a group, the timer can return a group's
# second-worst end (see flow/common/views.tcl, Port budgets)
proc ::worst {ends} {
  if {![llength $ends]} {
    return none
  }
  set least [[lindex $ends 0] slack]
  foreach end $ends {
    set least [expr {min($least, [$end slack])}]
  }
  return [format %.3f [expr {$least * 1e9}]]
}
set compared 0
dict for {key want} $expected {
  lassign $key corner check direction
  set delay [dict get {setup max hold min} $check]
  set scope [dict get [dict create input [list -from [all_inputs -no_clocks]] output [list -to [all_outputs]] all {}] \
    $direction]
  set got [worst [find_timing_paths {*}$scope -path_delay $delay -corner $corner -group_path_count 100 \
    -endpoint_path_count 1 -sort_by_slack]]
  if {$got eq "none" || $want eq "none"} {
    set match [expr {$got eq $want}]
  } else {
    set match [expr {abs($got - $want) <= 0.002}]
  }
  if {!$match} {
    fault "timing: $corner $check $direction slack $got ns from the views, $want ns from the database"
  }
  incr compared
}

if {$faults} {
  puts "VIEWS CHECK FAIL $design $mode"
  exit 1
}
puts "VIEWS CHECK PASS $design $mode: SDC stands alone, parasitics on every driver, $compared slacks agree"
