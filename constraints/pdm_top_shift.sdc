# Top-level constraints, scan shift mode

source /opt/signoff/sdc.tcl

# Both clocks come from the tester at 100 MHz, in phase, so paths between them are timed like any other.
# Chains can then pass between the domains, and shift paths across them get hold repair.
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 21 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Shift mode holds the test mode high. scan_en stays free, so that its tree is timed.
set_case_analysis 1 [get_ports scan_mode]

# board drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

# The timing views are written with timing_view set, because write_timing_model would
# count the clock pins' drivers into every arc of the view.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {core_clk reg_clk}]
}
set_load 4 [all_outputs]
set_load 10 [get_ports {csr_ack csr_rdata*}]

# In test mode each reset pin drives its flip-flops directly, and the tester changes it between edges,
# so the resets are timed here as ordinary inputs of their own clock.
set core_inputs [get_ports {chn_data* chn_valid core_rst_n scan_en scan_in*}]
set core_outputs [get_ports {dmp_data* dmp_valid* scan_out*}]
set reg_inputs [get_ports {csr_req csr_write csr_addr* csr_wdata* reg_rst_n}]
set reg_outputs [get_ports {csr_ack csr_rdata*}]

# core_clk ports at the tester budget
set core_reference [at_mean_arrival core_clk]
set_input_delay {*}$core_reference -max 2500 $core_inputs
set_input_delay {*}$core_reference -min 0 $core_inputs
set_output_delay {*}$core_reference -max 2500 $core_outputs
set_output_delay {*}$core_reference -min 0 $core_outputs

# reg_clk ports at the tester budget
set reg_reference [at_mean_arrival reg_clk]
set_input_delay {*}$reg_reference -max 2500 $reg_inputs
set_input_delay {*}$reg_reference -min 0 $reg_inputs
set_output_delay {*}$reg_reference -max 2500 $reg_outputs
set_output_delay {*}$reg_reference -min 0 $reg_outputs
