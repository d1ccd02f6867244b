# Partition placement

source [file join [file dirname [info script]] .. lib common.tcl]
source [file join $flow_dir lib pins.tcl]
source [file join $flow_dir lib scan.tcl]
source [file join $flow_dir lib stages.tcl]
source [file join $flow_dir pdm_partition setup.tcl]
set start [stage_clock]

restore_stage floorplan ss
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# Place once for timing, then join the scan enable and stitch the chains by location
global_placement -timing_driven -density $place_density
report_time "global placement" $start
join_scan_enable $scan_enable
stitch_partition $scan_chains scan_in scan_out $synchronizer_pattern $scan_column_width

# Buffer the ports, the scan enable and other long nets, then legalize.
# The scan ports are held by case analysis in this mode, which keeps
# repairs off their nets, so the case is lifted while their trees are built.
buffer_ports -buffer_cell $port_buffer
estimate_parasitics -placement
unset_case_analysis [get_ports $case_ports]
repair_design
set_case_analysis 0 [get_ports $case_ports]
detailed_placement

# repair setup on the placed wires, with buffers alone on the scan paths
estimate_parasitics -placement
bar_inverters
repair_timing -setup -setup_margin 5
detailed_placement
check_placement
check_tap_distance $tap_master 30

estimate_parasitics -placement
report_stage place
save_stage place

# Probe the routing demand of the placement, after the save
global_route -allow_congestion -congestion_report_file [file join $out_dir reports place.congestion.rpt]
report_time place $start
