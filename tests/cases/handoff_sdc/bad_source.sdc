# Hand-off SDC check case: the budgets still need the helper procedures
current_design block
source /opt/signoff/sdc.tcl
create_clock -name core_clk -period 714.0000 [get_ports {core_clk}]
set reference [at_mean_arrival core_clk]
set_input_delay {*}$reference -max 290 [get_ports {data_in[0]}]
