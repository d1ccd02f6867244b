# Partition routing

source [file join [file dirname [info script]] .. lib common.tcl]
source [file join $flow_dir lib pins.tcl]
source [file join $flow_dir lib scan.tcl]
source [file join $flow_dir lib stages.tcl]
source [file join $flow_dir pdm_partition setup.tcl]
set start [stage_clock]

set clock_wire_layer M5
restore_clocked_stage clock {ss ff} $clock_wire_layer
add_shift_mode {ss ff}
set_signoff_layer_rc $signoff_layer_rc $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
bar_inverters
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# Route globally and repair on the routes' parasitics
set congestion [file join $out_dir reports route.congestion.rpt]
global_route -congestion_report_file $congestion
estimate_parasitics -global_routing
report_stage global_route
if {$signoff_extraction} {
  write_estimate_sample global_route
}
report_routes global_route [dict create overflow_edges [count_overflow $congestion]]
repair_timing -setup -setup_margin 5
repair_hold 10 $hold_padding

# Give setup slack beyond the margin back as power, in sizes and threshold voltages
if {$recover_power} {
  repair_timing -recover_power 100 -setup_margin $recover_setup_margin
  repair_hold 10 $hold_padding
}
detailed_placement
check_placement

# Route again where repair moved cells, then in detail
global_route -congestion_report_file $congestion
estimate_parasitics -global_routing
report_stage repaired_global_route
report_routes repaired_global_route [dict create overflow_edges [count_overflow $congestion]]
report_time "global route" $start
set drc [file join $out_dir reports route.drc.rpt]
detailed_route -output_drc $drc -verbose 1
report_routes route [dict create router_violations [count_lines $drc "violation type:*"]]
report_time "detailed route" $start

save_stage route
report_time route $start
