# Scan replacement

# OpenROAD's scan_replace crashes on this kit once the grid exists, and dbInst swapMaster refuses a master
# with more pins. Each register is therefore rebuilt as its scan twin under the same name, with the same nets.
set block [ord::get_db_block]
set twins [dict create {*}$::env(SCAN_CELLS)]
set scan_enable [[$block findBTerm scan_en] getNet]

set registers {}
foreach inst [$block getInsts] {
  if {[dict exists $twins [[$inst getMaster] getName]]} {
    lappend registers $inst
  }
}

foreach inst $registers {
  set name [$inst getName]
  set twin [[ord::get_db] findMaster [dict get $twins [[$inst getMaster] getName]]]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
}
puts "scan_replace: [llength $registers] registers replaced"
