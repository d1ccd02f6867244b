# Hand-off SDC check case: budgets as figures against the clock pin
current_design block
create_clock -name core_clk -period 714.0000 [get_ports {core_clk}]
set_clock_uncertainty -setup 21.0000 core_clk
set_propagated_clock [get_clocks {core_clk}]
set_input_delay 545.0635 -clock [get_clocks {core_clk}] -min -add_delay [get_ports {data_in[0]}]
set_input_delay 917.6613 -clock [get_clocks {core_clk}] -max -add_delay [get_ports {data_in[0]}]
set_output_delay -658.6184 -clock [get_clocks {core_clk}] -min -add_delay [get_ports {data_out}]
set_output_delay -256.0206 -clock [get_clocks {core_clk}] -max -add_delay [get_ports {data_out}]
set_max_delay -ignore_clock_latency\
    -from [list [get_ports {reset_n}]] 714.0000
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
