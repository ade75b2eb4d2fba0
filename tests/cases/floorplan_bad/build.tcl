# Bad case database: built from the netlist, then damaged where the check must look
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_verilog tests/cases/floorplan_bad/bad.v
link_design bad
initialize_floorplan -die_area {0 0 1000 400} -core_area {10 10 990 390} -site CoreSite
source flow/common/tracks.tcl

# Macro upright where the target is mirrored
place_macro -macro_name u_bank -location {20 20} -orientation R0
[[ord::get_db_block] findInst u_bank] setPlacementStatus LOCKED

# Pins: q on the west edge where the target is south
place_pin -pin_name clk -layer Metal4 -location {500 400} -pin_size {0.3 1.0} -force_to_die_boundary
place_pin -pin_name scan_en -layer Metal4 -location {510 400} -pin_size {0.3 1.0} -force_to_die_boundary
place_pin -pin_name {scan_in[0]} -layer Metal4 -location {520 400} -pin_size {0.3 1.0} -force_to_die_boundary
place_pin -pin_name {scan_out[0]} -layer Metal4 -location {530 400} -pin_size {0.3 1.0} -force_to_die_boundary
place_pin -pin_name d -layer Metal4 -location {540 400} -pin_size {0.3 1.0} -force_to_die_boundary
place_pin -pin_name q -layer Metal3 -location {0 200} -pin_size {1.0 0.3} -force_to_die_boundary

# Supplies: only the cells on VDD and VSS, and a strap on TopMetal2
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set block [ord::get_db_block]
set strap [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $strap [[[ord::get_db] getTech] findLayer TopMetal2] 900000 20000 904000 380000 STRIPE

# Cells placed inside the macro's keep-out
foreach name {u_first u_second u_plain} x {800 805 810} {
  set inst [$block findInst $name]
  $inst setLocation [expr {$x * 1000}] 15120
  $inst setPlacementStatus PLACED
}
write_db $::env(CHECK_ODB)
