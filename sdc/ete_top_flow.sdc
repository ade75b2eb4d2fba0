# ete_top, implementation: functional clocks with scan_en and scan_mode free

# The flow times the shift paths at the functional periods, so they get hold repair along with the rest.
# Sign-off then holds both test pins by case analysis in each of its modes.

# Clocks
create_clock -name core_clk -period 8.695 [get_ports core_clk]
create_clock -name apb_clk -period 20.0 [get_ports apb_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Ports
set scan_budget 1.8
source sdc/ete_top_ports.tcl

# Scan enable
# scan_en only switches with the shift clock of 50 ns, but the flow times it at the functional period,
# where the wire to the east slices cannot meet it. Setup gets the five core_clk periods that fit in a
# shift cycle; hold stays on the launch edge, so shift paths still get hold repair.
set_multicycle_path 5 -setup -from [get_ports scan_en]
set_multicycle_path 4 -hold -from [get_ports scan_en]
