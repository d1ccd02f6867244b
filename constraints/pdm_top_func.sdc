# Top-level constraints, functional mode

source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 714 [get_ports core_clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# reg_clk
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 21 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Functional mode holds the shift enable low.
set_case_analysis 0 [get_ports scan_en]

# Functional mode holds the test mode low.
set_case_analysis 0 [get_ports scan_mode]

# board drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

# The timing views are written with timing_view set, because write_timing_model would
# count the clock pins' drivers into every arc of the view.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {core_clk reg_clk}]
}
set_load 4 [all_outputs]
set_load 10 [get_ports {csr_ack csr_rdata*}]

# channelizer and demapper
set core_reference [at_mean_arrival core_clk]
set_input_delay {*}$core_reference -max 290 [get_ports {chn_data* chn_valid}]
set_input_delay {*}$core_reference -min 0 [get_ports {chn_data* chn_valid}]
set_output_delay {*}$core_reference -max 320 [get_ports {dmp_data* dmp_valid*}]
set_output_delay {*}$core_reference -min 0 [get_ports {dmp_data* dmp_valid*}]

# register port
set reg_reference [at_mean_arrival reg_clk]
set_input_delay {*}$reg_reference -max 2500 [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set_input_delay {*}$reg_reference -min 0 [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set_output_delay {*}$reg_reference -max 2500 [get_ports {csr_ack csr_rdata*}]
set_output_delay {*}$reg_reference -min 0 [get_ports {csr_ack csr_rdata*}]

# core_rst_n is asynchronous at the pin and reaches only its synchronizer in this mode.
# The wire to the first stage is bounded to one core_clk period.
set_max_delay -ignore_clock_latency 714 -from [get_ports core_rst_n]

# The synchronizer takes the reset at any time, so it has no hold requirement.
set_false_path -hold -from [get_ports core_rst_n]

# reg_rst_n is asynchronous at the pin and reaches only its synchronizer in this mode.
# The wire to the first stage is bounded to one core_clk period, as in the other domain.
set_max_delay -ignore_clock_latency 714 -from [get_ports reg_rst_n]

# The synchronizer takes the reset at any time, so it has no hold requirement.
set_false_path -hold -from [get_ports reg_rst_n]

# The tester holds scan_in still in this mode, but the scan flops' SI setup arc does not depend
# on SE, so the pin still reaches timed pins. It is bounded like an asynchronous input.
set_max_delay -ignore_clock_latency 714 -from [get_ports scan_in*]

# A held input has no hold requirement.
set_false_path -hold -from [get_ports scan_in*]

# Nothing reads scan_out in this mode. The wire from the last scan flop is bounded to one period.
set_max_delay -ignore_clock_latency 714 -to [get_ports scan_out*]

# An output that nothing reads has no hold requirement.
set_false_path -hold -to [get_ports scan_out*]

# The register port hands its request, reset state and held address and data to core_clk through synchronizers.
# The held words must settle before the synchronized request is seen, so every path is bounded to one core_clk period.
set_max_delay -ignore_clock_latency 714 -from [get_clocks reg_clk] -to [get_clocks core_clk]

# The synchronizers on the core_clk side take any arrival, so these paths have no hold requirement.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# The acknowledge and reset state return to reg_clk through synchronizers. The read data is loaded with the
# rising acknowledge and held until the next access, through a core_clk reset as well, and reg_clk takes it only
# on its synchronized acknowledge. Every path is bounded to one core_clk period, far inside the two reg_clk edges
# that the synchronizer takes.
set_max_delay -ignore_clock_latency 714 -from [get_clocks core_clk] -to [get_clocks reg_clk]

# The synchronizers on the reg_clk side take any arrival, so these paths have no hold requirement.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
