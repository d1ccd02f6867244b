# Partition fill and final database

source [file join [file dirname [info script]] .. lib common.tcl]
source [file join $flow_dir lib pins.tcl]
source [file join $flow_dir lib scan.tcl]
source [file join $flow_dir lib stages.tcl]
source [file join $flow_dir pdm_partition setup.tcl]
set start [stage_clock]

set clock_wire_layer M5
restore_clocked_stage eco {ss ff} $clock_wire_layer
add_shift_mode {ss ff}
set_routing_layers -signal $signal_layers -clock $clock_layers

# Fill every gap in the rows with decaps and fillers. Each gap takes cells of
# its neighbours' threshold voltage, so every flavour is offered.
set filler_cells {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
filler_placement $filler_cells
global_connect
check_placement
check_tap_distance $tap_master 30

# Check the routes once the fill stands
set violations [count_route_violations final]
if {[set faults [check_routed_wiring]] > 0} {
  error "flow: $faults faults in the routed wiring"
}
check_antennas -report_file [file join $out_dir reports final.antenna.rpt]

# Save before extraction, which can drop the router's patches
save_stage final
write_sdc [file join $out_dir final.sdc]

# Time the final design on extracted wires
read_routed_parasitics final [file join $platform_dir rcx_patterns.rules]
report_tree final
report_stage final
report_routes final [dict create router_violations $violations]
report_time final $start
