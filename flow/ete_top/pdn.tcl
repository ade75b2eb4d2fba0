# Top power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap offset
# The top's TopMetal1 straps must lie exactly on the slices' own, so their offset is read from slice 0's
# first VDD strap rather than set by hand. All four slices stand on the same strap pitch. pdngen measures
# the offset to the centre of the first strap, which is VSS, with VDD half a pitch further east.
source $::env(FLOW_DIR)/layout.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]
set slice [$block findInst [lindex [instances_of $block $::env(SLICE)] 0]]
set centres {}
foreach mpin [[[$slice getMaster] findMTerm VDD] getMPins] {
  foreach box [$mpin getGeometry] {
    if {[[$box getTechLayer] getName] eq "TopMetal1"} {
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
set centre [expr {([lindex [lsort -integer $centres] 0] + [lindex [$slice getLocation] 0] - [$core xMin]) / 1000.0}]
set strap_offset [expr {fmod($centre + $::env(STRAP_PITCH) / 2.0, $::env(STRAP_PITCH))}]

# Core grid: Metal1 rails under TopMetal1 straps, which are the top's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch $::env(STRAP_PITCH) -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Membership banks: Metal5 straps across their Metal4 supply pins
define_pdn_grid -name sram -macro -cells $::env(SRAM) -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
