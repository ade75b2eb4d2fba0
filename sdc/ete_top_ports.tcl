# ete_top port constraints, shared by every mode

# Drivers and loads
if {![info exists port_drivers] || $port_drivers} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Budgets count from the mean arrival of each clock at the top's own registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]

proc input_budget {clock_words delay ports} {
  set_input_delay {*}$clock_words -max $delay $ports
  set_input_delay {*}$clock_words -min 0.0 $ports
}
proc output_budget {clock_words delay ports} {
  set_output_delay {*}$clock_words -max $delay $ports
  set_output_delay {*}$clock_words -min 0.0 $ports
}

# Frames: buffer manager (north) and MAC cluster (south)
input_budget $core 3.9 [get_ports {bm*_valid bm*_data[*] bm*_sop bm*_eop bm*_bytes[*] bm*_port[*] bm*_err}]
output_budget $core 3.5 [get_ports bm*_ready]
input_budget $core 3.9 [get_ports mac*_ready]
output_budget $core 3.5 [get_ports {mac*_valid mac*_data[*] mac*_sop mac*_eop mac*_bytes[*] mac*_port[*] mac*_err}]

# APB
input_budget $apb 10.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
output_budget $apb 10.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Scan
# Chains 0 to 19 shift on core_clk and chain 20 on apb_clk. The tester's share is 20% of the period.
set apb_chain 20
set core_chains {}
for {set chain 0} {$chain < $apb_chain} {incr chain} {
  lappend core_chains $chain
}
input_budget $core $scan_budget [get_ports {scan_en scan_mode}]
input_budget $core $scan_budget [get_ports [lmap chain $core_chains {string cat scan_in \[ $chain \]}]]
output_budget $core $scan_budget [get_ports [lmap chain $core_chains {string cat scan_out \[ $chain \]}]]
input_budget $apb $scan_budget [get_ports "scan_in\[$apb_chain\]"]
output_budget $apb $scan_budget [get_ports "scan_out\[$apb_chain\]"]

# Asynchronous resets
# core_rst_n and apb_rst_n assert at their reset synchronizers without a clock. The bound keeps the assertion
# within half a core_clk period of every synchronizer; the synchronizers release it on their own clock, so the
# port has no hold check.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# Crossings between apb_clk and core_clk
# The register handshake and the core reset status cross through 2-flop synchronizers, and the address, data
# and read data they qualify are held until the far side has seen the request. One core_clk period bounds
# every crossing, so held data settles before the synchronized request can use it. Hold does not apply.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
