# Netlist and parasitics of one level's database, for flat timing before sign-off has written its own

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
set block [ord::get_db_block]

# Plain slashes in names
# The tree builder escapes the slashes of names under a kept module, and a SPEF can be read back with one
# form only, so every name is written with plain slashes as sign-off does.
set slashed 0
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    $object rename $plain
  }
  if {[string first / $plain] >= 0} {
    set slashed 1
  }
}

# Cells without signal pins
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach term [$master getMTerms] {
    incr signals [expr {[$term getSigType] ni {POWER GROUND}}]
  }
  if {!$signals && [$master getName] ni $physical} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $::env(VIEW_OUT).v

# Parasitics
# Extraction needs detailed routes. Before routing, the placement estimate stands in, and the report says so.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  write_spef $::env(VIEW_OUT).spef
  set method "extracted with the platform's rules"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(VIEW_OUT).spef
  set method "estimated from placement, not extracted"
}

# Corner copies
# Sign-off scales the nominal capacitance by the spread of the kit's other rule sets (1.12 at the slow corner,
# 0.88 at the fast one). Names with a slash get a bar as divider, as there.
set channel [open $::env(VIEW_OUT).spef]
set text [read $channel]
close $channel
file delete $::env(VIEW_OUT).spef
if {$slashed} {
  regsub {\*DIVIDER /} $text {*DIVIDER |} text
}
foreach {corner scale} {slow 1.12 fast 0.88} {
  set channel [open $::env(VIEW_OUT)_$corner.spef w]
  puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  close $channel
}

set channel [open $::env(VIEW_OUT).method w]
puts $channel "[$block getName]: parasitics $method ([file tail $::env(VIEW_ODB)])"
close $channel
puts "VIEWS [$block getName]: $method"
