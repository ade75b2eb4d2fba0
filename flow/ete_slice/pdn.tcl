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
# The SRAMs stand turned, so their Metal4 supply pins run east-west, parallel to Metal5, and Metal5 straps
# would meet them only in slivers (PDN-0110). The core grid's TopMetal1 straps cross them instead, joined
# by stacked vias; straps of the macro grid's own would break the slice's single strap pitch.
# Each crossing gets one cut per via layer. Full via arrays left Metal5 landings of 2.2 by 2.8 um every 3.7 um
# down each strap, and the wires from the east logic to the west-facing way overflowed global routing there.
define_pdn_grid -name sram -macro -cells $::env(SRAM) -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 TopMetal1} -max_rows 1 -max_columns 1
