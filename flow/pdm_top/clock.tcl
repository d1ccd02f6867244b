# Top clock tree

source [file join [file dirname [info script]] .. lib common.tcl]
source [file join $flow_dir lib pins.tcl]
source [file join $flow_dir lib scan.tcl]
source [file join $flow_dir lib stages.tcl]
source [file join $flow_dir pdm_top setup.tcl]
set start [stage_clock]

restore_stage place {ss ff}
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set clock_wire_layer M5
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place a trunk buffer in the middle of the north margin; returns its output net
proc trunk_buffer {name cell x net} {
  set inst [odb::dbInst_create $::block [find_master $cell] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($::trunk_y * $::dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set output [odb::dbNet_create $::block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Buffer a net along the margin from one point to another, with a repeater
# at least every spacing; returns the net behind the last one
proc trunk_chain {name net from to} {
  set count [expr {max(1, int(ceil(abs($to - $from) / $::trunk_spacing - 1e-6)))}]
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {$from + ($to - $from) * $index / double($count)}]
    set net [trunk_buffer ${name}_$index $::trunk_cell $x $net]
  }
  return $net
}

# Sort the sinks of core_clk
set clock_port core_clk
set register_clock reg_clk
set clock_net [$block findNet $clock_port]
set partitions [block_clock_pins $clock_port $partition_master]
set partition_pins [lmap entry $partitions {lindex $entry 1}]
set middle [expr {([lindex $partitions 0 0] + [lindex $partitions end 0]) / 2}]
set groups [register_groups $clock_port $partitions]
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}

# Run the trunk from the port to the middle of the row, then split it
# evenly to the middle of each half
set trunk_cell BUFx16f_ASAP7_75t_R
set trunk_spacing 100.0
lassign [die_box] die_x0 die_y0 die_x1 die_y1
set trunk_y [expr {$die_y1 - $north_margin / 2}]
set root_x [expr {$die_x0 + 1.0}]
set net [trunk_buffer trunk_root $trunk_cell $root_x $clock_net]
set net [trunk_chain trunk_middle $net $root_x $middle]
set halves [dict create]
foreach entry $partitions {
  dict lappend halves [expr {[lindex $entry 0] < $middle ? "west" : "east"}] $entry
}
set half_nets [dict create]
set half_centres [dict create]
dict for {half entries} $halves {
  set centre [expr {([lindex $entries 0 0] + [lindex $entries end 0]) / 2}]
  dict set half_nets $half [trunk_chain trunk_$half $net $middle $centre]
  dict set half_centres $half $centre
}

# Tap each partition's clock pin from above
set tap_cell BUFx16f_ASAP7_75t_R
set taps {}
foreach entry $partitions {
  lassign $entry x iterm
  set half [expr {$x < $middle ? "west" : "east"}]
  set name tap_[[$iterm getInst] getName]
  $iterm connect [trunk_buffer $name $tap_cell $x [dict get $half_nets $half]]
  lappend taps [$block findInst $name]
}

# Feed each register group from its half. The end regions' feeds run on
# along the margin to above their registers.
set roots {}
dict for {group iterms} $groups {
  if {[llength $iterms] == 0} {
    continue
  }
  set half [expr {$group in {west margin_west} ? "west" : "east"}]
  set half_net [dict get $half_nets $half]
  set centre [dict get $half_centres $half]
  set xs [lmap iterm $iterms {lindex [inst_centre [$iterm getInst]] 0}]
  if {$group in {west east}} {
    set feed [trunk_chain feed_$group $half_net $centre [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
  } else {
    set feed [trunk_buffer feed_$group $trunk_cell $centre $half_net]
  }
  foreach iterm $iterms {
    $iterm connect $feed
  }
  dict set roots $group $feed
}
detailed_placement
report_time "clock trunk" $start

# Build the register trees below the feeds, and the register port's tree.
# Routed leaves run on the lower layers, where the partition's read 56 ps of
# slew at TT for a 50 ps aim on M5 estimates, close to the 60 ps limit.
set tree_skew 20
set tree_slew 40
build_clock_tree [tree_cells] $tree_skew $tree_slew \
  -clk_nets [concat [lmap net [dict values $roots] {$net getName}] [list $register_clock]]
report_cts -out_file [file join $out_dir reports clock.cts.rpt]

# Time the ports from the registers' mean arrival
read_tree_constraints $clock_wire_layer
estimate_parasitics -placement

# Match the taps, then bring each register group to the mean latency of
# the partitions' flops
set delay_cell BUFx4_ASAP7_75t_R
match_taps $taps $partition_pins
dict for {group net} $roots {
  delay_group $group $net [dict get $groups $group] $partition_pins $delay_cell
}

# Bring the register port's tree to the same latency. Both clocks run in
# phase in scan shift, where the crossings between them are timed.
dict set groups register_port [concat {*}[dict values [register_groups $register_clock $partitions]]]
delay_group register_port [$block findNet $register_clock] [dict get $groups register_port] $partition_pins $delay_cell
detailed_placement
set_dont_touch [get_nets {trunk_* tap_* feed_* *_delay*}]
report_time "clock tree" $start

# Repair in both modes
add_shift_mode {ss ff}
estimate_parasitics -placement
bar_inverters
repair_design
repair_timing -setup -setup_margin 5
repair_hold $hold_margin $hold_padding
detailed_placement
check_placement
check_tap_distance $tap_master 30

# Report the tree and save
estimate_parasitics -placement
report_tree clock
report_block_clocks clock $partition_pins $groups
report_stage clock
save_stage clock
report_time clock $start
