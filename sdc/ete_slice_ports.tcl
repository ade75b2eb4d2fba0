# ete_slice port constraints, shared by every mode

# Drivers and loads
if {![info exists port_drivers] || $port_drivers} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Budgets count from the mean arrival of core_clk at the slice's registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

proc input_budget {clock_words delay ports} {
  set_input_delay {*}$clock_words -max $delay $ports
  set_input_delay {*}$clock_words -min 0.0 $ports
}
proc output_budget {clock_words delay ports} {
  set_output_delay {*}$clock_words -max $delay $ports
  set_output_delay {*}$clock_words -min 0.0 $ports
}

# Frames from the buffer manager (north edge)
# The top's 3.9 ns and 3.5 ns budgets hold at its own pins, 130 um north of ours across the spine. We give
# that crossing and the top's port buffer 0.1 ns, so the slice sees 4.0 ns in and 3.6 ns out.
input_budget $core 4.0 [get_ports {bm_valid bm_data[*] bm_sop bm_eop bm_bytes[*] bm_port[*] bm_err}]
output_budget $core 3.6 [get_ports bm_ready]

# Frames to the MAC cluster (south edge)
input_budget $core 4.0 [get_ports mac_ready]
output_budget $core 3.6 [get_ports {mac_valid mac_data[*] mac_sop mac_eop mac_bytes[*] mac_port[*] mac_err}]

# Spine: reset, membership, configuration and events
# Each of these pins meets a spine register of the top, up to 4.5 mm away along the spine. The top's side is
# clock-to-output or setup, about 1.6 ns of buffered wire, the skew between the two trees and the read-data OR
# along the spine, about 3.2 ns in all. It gets 5.5 ns, which leaves the slice 2.9 ns after uncertainty.
set spine_budget 5.5
output_budget $core $spine_budget [get_ports {mbr_req_valid mbr_req_vid[*] mbr_req_port[*]}]
input_budget $core $spine_budget [get_ports {cfg_write cfg_addr[*] cfg_wdata[*]}]
output_budget $core $spine_budget [get_ports {cfg_ack cfg_rdata[*]}]
output_budget $core $spine_budget [get_ports {evt_valid evt_port[*] evt_discard evt_edit}]

# The reset, the membership response and the configuration select come from registers of this slice's own,
# which the top locks in the row above the pins. Their outputs need only clock-to-output and a short wire,
# and inside the slice they fan out to registers 700 um away, so they take short budgets.
input_budget $core 1.5 [get_ports core_rst_n]
input_budget $core 2.0 [get_ports {mbr_rsp_valid mbr_rsp_member mbr_rsp_untagged cfg_sel}]

# Scan
# The top wires scan pins straight to its west-edge ports, up to 6.2 mm away. Its port budget is 20% of the
# period (1.8 ns functional, 10 ns shift), and we add 2.3 ns for the buffered wire: 4.1 ns and 12.3 ns here.
input_budget $core $scan_budget [get_ports {scan_en scan_mode scan_in[*]}]
output_budget $core $scan_budget [get_ports {scan_out[*]}]
