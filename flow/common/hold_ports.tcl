# Port buffers behind a hold buffer

# Hold repair puts its delay cell between an input and the input's port buffer, which then only passes the delay
# cell's output on. The delay cell, a buffer by its Liberty function, stays as the port's buffer and the port
# buffer goes.
set block [ord::get_db_block]
set names {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [llength [$net getITerms]] != 1} {
    continue
  }
  set hold [[lindex [$net getITerms] 0] getInst]
  if {![string match hold* [$hold getName]]} {
    continue
  }
  set loads {}
  foreach iterm [$hold getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set loads [lmap load [[$iterm getNet] getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  set port_buffer [[lindex $loads 0] getInst]
  if {[string match input* [$port_buffer getName]]} {
    lappend names [$port_buffer getName]
  }
}
# remove_buffers with no names would strip every buffer, the clock tree too
if {[llength $names] > 0} {
  remove_buffers {*}$names
}
puts "hold_ports: [llength $names] port buffers behind hold buffers removed"
