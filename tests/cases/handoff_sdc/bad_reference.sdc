# Hand-off SDC check case: a budget left on its reference register
current_design block
create_clock -name core_clk -period 714.0000 [get_ports {core_clk}]
set_input_delay 290.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_flop/CLK}] [get_ports {data_in[0]}]
