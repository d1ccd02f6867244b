# Partition clock tree

source [file join [file dirname [info script]] .. lib common.tcl]
source [file join $flow_dir lib pins.tcl]
source [file join $flow_dir lib scan.tcl]
source [file join $flow_dir lib stages.tcl]
source [file join $flow_dir pdm_partition setup.tcl]
set start [stage_clock]

restore_stage place {ss ff}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# Estimate clock wires on M5, where the tree is routed. The platform's clock
# value is that of the thin layers.
set clock_wire_layer M5
set_wire_rc -clock -layer $clock_wire_layer

# Take the SRAMs off the clock while the tree is built, because the builder
# would give them a tree of their own, clocked well before the registers
set memory_clocks [detach_macro_clocks $clock_port]

# Build the register tree. Routed leaves run on the lower layers and read
# 56 ps of slew at TT for a 50 ps aim on M5 estimates, close to the 60 ps limit.
set tree_skew 20
set tree_slew 40
build_clock_tree [tree_cells] $tree_skew $tree_slew
report_cts -out_file [file join $out_dir reports clock.cts.rpt]

# Hang the SRAMs on the nearest leaves
hang_on_leaves $memory_clocks

# Drive the leaves one size down where the settings ask for it
resize_clock_leaves $clock_leaf_sizes

# Stitch the chains again by clock leaf, so that few links cross branches
if {$restitch_by_leaf} {
  restitch_by_leaf scan_in scan_out $synchronizer_pattern $scan_column_width
}
report_time "clock tree" $start

# Time the ports from the registers' mean arrival, in both modes
read_tree_constraints $clock_wire_layer
add_shift_mode {ss ff}
estimate_parasitics -placement

# Repair, keeping back the hold that flat timing at the top reads worse
bar_inverters
repair_design
repair_timing -setup -setup_margin 5
repair_hold 10 $hold_padding
detailed_placement
check_placement
check_tap_distance $tap_master 30

# Report the tree and save
estimate_parasitics -placement
report_tree clock
report_stage clock
save_stage clock
report_time clock $start
