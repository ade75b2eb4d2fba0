# ete_top on sky130hd at 90 MHz, functional mode

# The frame and scan budgets keep the IHP constraints' share of the core period (3.9, 3.5 and 1.8 ns of
# 8.695 ns). The APB side keeps its own 20 ns clock and 10 ns budgets.
set core_period 11.11
set core_scale [expr {$core_period / 8.695}]

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk -period 20.0 [get_ports apb_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test pins inactive
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Frames: buffer manager (north) and MAC cluster (south)
set frame_in [expr {3.9 * $core_scale}]
set frame_out [expr {3.5 * $core_scale}]
set frame_inputs [get_ports {bm*_valid bm*_data[*] bm*_sop bm*_eop bm*_bytes[*] bm*_port[*] bm*_err mac*_ready}]
set frame_outputs [get_ports {bm*_ready mac*_valid mac*_data[*] mac*_sop mac*_eop mac*_bytes[*] mac*_port[*] mac*_err}]
set_input_delay -clock core_clk -max $frame_in $frame_inputs
set_input_delay -clock core_clk -min 0.0 $frame_inputs
set_output_delay -clock core_clk -max $frame_out $frame_outputs
set_output_delay -clock core_clk -min 0.0 $frame_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay -clock apb_clk -max 10.0 $apb_inputs
set_input_delay -clock apb_clk -min 0.0 $apb_inputs
set_output_delay -clock apb_clk -max 10.0 $apb_outputs
set_output_delay -clock apb_clk -min 0.0 $apb_outputs

# Scan
# Chains 0 to 19 shift on core_clk and chain 20 on apb_clk.
set scan_budget [expr {1.8 * $core_scale}]
set core_chains {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_chains $chain
}
set core_scan_in [get_ports [concat scan_en scan_mode [lmap chain $core_chains {string cat scan_in \[ $chain \]}]]]
set core_scan_out [get_ports [lmap chain $core_chains {string cat scan_out \[ $chain \]}]]
set_input_delay -clock core_clk -max $scan_budget $core_scan_in
set_input_delay -clock core_clk -min 0.0 $core_scan_in
set_output_delay -clock core_clk -max $scan_budget $core_scan_out
set_output_delay -clock core_clk -min 0.0 $core_scan_out
set_input_delay -clock apb_clk -max $scan_budget [get_ports {scan_in[20]}]
set_input_delay -clock apb_clk -min 0.0 [get_ports {scan_in[20]}]
set_output_delay -clock apb_clk -max $scan_budget [get_ports {scan_out[20]}]
set_output_delay -clock apb_clk -min 0.0 [get_ports {scan_out[20]}]

# Asynchronous resets
# The assertion reaches every reset synchronizer within half a core_clk period. The synchronizers release it on
# their own clock, so the ports have no hold check.
set_max_delay [expr {$core_period / 2.0}] -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# Crossings between apb_clk and core_clk
# The handshake and the core-ready status cross through 2-flop synchronizers, and the address, data and read
# data that they qualify are held until the far side has seen the request. One core_clk period bounds every
# crossing, so held data settles before the synchronized request uses it.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
