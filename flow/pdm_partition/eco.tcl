# Partition timing ECO on the routed design

source [file join [file dirname [info script]] .. lib common.tcl]
source [file join $flow_dir lib pins.tcl]
source [file join $flow_dir lib scan.tcl]
source [file join $flow_dir lib stages.tcl]
source [file join $flow_dir pdm_partition setup.tcl]
set start [stage_clock]

set clock_wire_layer M5
restore_clocked_stage route {ss ff} $clock_wire_layer
add_shift_mode {ss ff}
set_routing_layers -signal $signal_layers -clock $clock_layers
bar_inverters

# Time the routed design on extracted wires
set rules [file join $platform_dir rcx_patterns.rules]
read_routed_parasitics route $rules
report_stage routed

# Mend what the extracted wires still miss, with the hold margin of the clock stage
repair_routed_stage 0 10 $hold_padding $rules
read_routed_parasitics eco $rules
report_stage eco
save_stage eco
report_time eco $start
