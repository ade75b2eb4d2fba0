# Made-up constraints for the views bad case: the port budgets still call the sign-off helper
create_clock -name core_clk -period 8.695 [get_ports clk]
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set_input_delay {*}$core 4.0 [get_ports data_in]
set_output_delay {*}$core 3.6 [get_ports data_out]
