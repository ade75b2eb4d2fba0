# Timing estimate of the sky130 netlist at the slow corner, with ideal clocks and wires

# Views
# The SRAM has typical Liberty only, so every macro path is an estimate.
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set sram $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
read_lef $cells/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cells/lef/sky130_fd_sc_hd.lef
read_lef $sram/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $sram/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_verilog $::env(PORT_NETLIST)
link_design ete_top
read_sdc $::env(PORT_SDC)

# Ideal wires
# Every instance is put on one point, so each wire has no length, and the resizer then buffers the
# synthesized netlist's high-fanout nets and sizes its slowest paths as a flow would.
initialize_floorplan -die_area {0 0 4000 4000} -core_area {10 10 3990 3990} -site unithd
foreach inst [[ord::get_db_block] getInsts] {
  $inst setLocation 2000000 2000000
  $inst setPlacementStatus PLACED
}
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_dont_use {*probe* *lpflow* *__dly* *__clkdly*}
set_max_fanout 16 [current_design]
repair_design
puts "before sizing:"
report_worst_slack -max -digits 3
report_tns -digits 3
repair_timing -setup

# Reports
report_checks -path_delay max -group_path_count 3 -digits 3
report_checks -path_delay min -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area
