# ete_top, scan shift

# Clocks
# Both clocks shift at 20 MHz and stay asynchronous, so the crossing bounds of the functional mode still hold.
create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name apb_clk -period 50.0 [get_ports apb_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test pins held for shift
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Ports
set scan_budget 10.0
source sdc/ete_top_ports.tcl
