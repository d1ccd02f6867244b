# Top placement

source [file join [file dirname [info script]] .. lib common.tcl]
source [file join $flow_dir lib pins.tcl]
source [file join $flow_dir lib scan.tcl]
source [file join $flow_dir lib stages.tcl]
source [file join $flow_dir pdm_top setup.tcl]
set start [stage_clock]

restore_stage floorplan ss
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# Place once for timing, then join the scan enable and stitch the chains
# through the partitions in index order
global_placement -timing_driven -density $place_density
report_time "global placement" $start
set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    regexp {_(\d+)$} [$inst getName] -> index
    lappend partitions [list $index $inst]
  }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
join_scan_enable $scan_enable
stitch_top $scan_chains scan_in scan_out $partitions $scan_near_clock $synchronizer_pattern $scan_column_width

# Keep the wires between facing partition pins as they are. The channels
# hold no rows, so a repeater on one would land outside the channel.
set channel_nets {}
foreach net [[ord::get_db_block] getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] == 2 && [llength [$net getBTerms]] == 0} {
    set masters [lsort -unique [lmap iterm $iterms {[[$iterm getInst] getMaster] getName}]]
    if {$masters eq $partition_master} {
      lappend channel_nets [$net getName]
    }
  }
}
set_dont_touch [get_nets $channel_nets]
puts "place: [llength $channel_nets] channel nets kept as they are"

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
