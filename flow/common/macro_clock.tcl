# SRAM clocks ahead of the registers

# The tree builder delays each SRAM's clock to the registers' latency with a chain of delay buffers, and hold
# repair then delays the address, data and enables into the SRAM by the same amount. Without the chain the SRAM
# is clocked early, which eases hold at its inputs and gives its read path the time back; the inputs have the
# setup slack to spare.
set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM)} {
    continue
  }
  set pin [$inst findITerm $::env(MACRO_CLOCK_PIN)]
  set net [$pin getNet]
  while {$net ne "NULL" && [llength [$net getITerms]] == 2} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {(^|/)delaybuf_[0-9]+_} [$driver getName]]} {
      break
    }
    lappend names [$driver getName]
    set net [[$driver findITerm A] getNet]
  }
}
# remove_buffers with no names would strip every buffer, the clock tree too
if {[llength $names] > 0} {
  remove_buffers {*}$names
}
puts "macro_clock: [llength $names] delay buffers in front of SRAM clocks removed"
