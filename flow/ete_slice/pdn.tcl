# Slice power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal1 rails under TopMetal1 straps north-south. The straps are the slice's supply pins; they keep the top's
# pitch and offset so that the top's straps lie exactly on them.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch $::env(STRAP_PITCH) -offset $::env(STRAP_OFFSET)
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Macro grid
# The SRAMs' supply pins run north-south on Metal4, most of them only 39 um long at the pin edge. Metal5
# straps every 10 um cross all of them in either orientation.
define_pdn_grid -name sram -macro -cells $::env(SRAM) -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
