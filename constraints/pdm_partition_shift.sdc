# Partition constraints, scan shift mode

source /opt/signoff/sdc.tcl

# core_clk from the tester
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so it takes twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]

# Shift mode holds the test mode high. scan_en stays free, so that its tree is timed.
set_case_analysis 1 [get_ports scan_mode]

# channel drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# The timing views are written with timing_view set, because write_timing_model would
# count the clock pin's driver into every arc of the view.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]
}

# every port at the tester budget
set shift_inputs [get_ports {bus_west_in_* mtx_west_in* mtx_east_in* cfg_west_in_* rsp_east_in_* core_rst_n scan_en scan_in*}]
set shift_outputs [all_outputs]
# The hold budget of a channel is split between its two ends from release 1.2:
# an input may change CHANNEL_INPUT_HOLD_PS after the mean clock arrival, and
# an output must hold for CHANNEL_OUTPUT_HOLD_PS. Releases 1.0 and 1.1 leave
# both unset, which is 0.
set input_hold 0
set output_hold 0
if {[info exists ::env(CHANNEL_INPUT_HOLD_PS)]} {
    set input_hold $::env(CHANNEL_INPUT_HOLD_PS)
}
if {[info exists ::env(CHANNEL_OUTPUT_HOLD_PS)]} {
    set output_hold $::env(CHANNEL_OUTPUT_HOLD_PS)
}
set core_reference [at_mean_arrival core_clk]
set_input_delay {*}$core_reference -max 2500 $shift_inputs
set_input_delay {*}$core_reference -min $input_hold $shift_inputs
set_output_delay {*}$core_reference -max 2500 $shift_outputs
set_output_delay {*}$core_reference -min [expr {-$output_hold}] $shift_outputs

# part_index is tied at the top and differs per copy, so it cannot take case analysis.
# It is bounded as a static input to one functional core_clk period from the pin.
set_max_delay -ignore_clock_latency 714 -from [get_ports part_index*]

# A static input has no hold requirement.
set_false_path -hold -from [get_ports part_index*]
