# ete_slice, implementation: functional clock with scan_en and scan_mode free

# The flow times the shift paths at the functional period, so they get hold repair along with the rest.
# Sign-off then holds both test pins by case analysis in each of its modes.

# Clock
create_clock -name core_clk -period 8.695 [get_ports core_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Ports
set scan_budget 4.1
source sdc/ete_slice_ports.tcl

# Design rules for repair only
# The kit's 2.5 ns limit let a weak gate drive a 0.17 pF net across the decision logic at 2.25 ns of slew,
# 1.8 ns of a missed path at global route. Repair works to 1 ns here.
set_max_transition 1.0 [current_design]
