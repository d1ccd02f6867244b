# Top timing ECO on the routed design

source [file join [file dirname [info script]] .. lib common.tcl]
source [file join $flow_dir lib pins.tcl]
source [file join $flow_dir lib scan.tcl]
source [file join $flow_dir lib stages.tcl]
source [file join $flow_dir pdm_top setup.tcl]
set start [stage_clock]

set clock_wire_layer M5
restore_clocked_stage route {ss ff} $clock_wire_layer
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
add_shift_mode {ss ff}
set_routing_layers -signal $signal_layers -clock $clock_layers
bar_inverters

# Time the routed design on extracted wires
set rules [file join $platform_dir rcx_patterns.rules]
read_routed_parasitics route $rules
report_stage routed

# Bring the register groups to the partitions' flops on the extracted
# wires. The tree was balanced on estimates, which the routed trunk and the
# end regions' trees beat by different amounts. A group that falls short
# gets delay at its root, routed, then sized on the new wires.
set partitions [block_clock_pins core_clk $partition_master]
set partition_pins [lmap entry $partitions {lindex $entry 1}]
set groups [register_groups core_clk $partitions]
report_block_clocks routed $partition_pins $groups
set eco_drc [file join $out_dir reports eco.drc.rpt]
set delay_cell BUFx12f_ASAP7_75t_R
set delay_step 25
set delay_tolerance 10
# A delay buffer gives less than a step on the routed wires, so the groups
# are measured again after each round, and a group still short gets more.
set delays [dict create]
for {set round 1} {$round <= 3} {incr round} {
  global_route -start_incremental
  set added [delay_short_groups $groups $partition_pins $delay_cell $delay_step $delay_tolerance]
  dict for {group buffers} $added {
    foreach buffer $buffers {
      dict lappend delays $group $buffer
    }
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $eco_drc -verbose 0
  read_routed_parasitics eco $rules
  if {[dict size $added] == 0} {
    break
  }
}
if {[dict size $delays] > 0} {
  global_route -start_incremental
  size_group_delays $groups $partition_pins $delays
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $eco_drc -verbose 0
  read_routed_parasitics eco $rules
}
set_dont_touch [get_nets {*_delay*}]
report_block_clocks eco $partition_pins $groups

# Give SLVT cells whose worst setup slack lies above the settings' floor, in
# ps, their approved LVT twins, which have the same footprint and pins, so
# that no wire moves. Release 1.2 sets the floor; the repair below mends
# what the swaps cost.
if {[info exists slvt_slack_floor]} {
  set approved [dict create]
  set file [open [need_file [file join [need_env PNR_CELLS] approved.txt]]]
  foreach line [split [read $file] \n] {
    dict set approved [string trim $line] 1
  }
  close $file
  set swapped 0
  set kept 0
  foreach cell [get_cells *] {
    if {![regexp {^(.*)_ASAP7_75t_SL$} [get_property $cell ref_name] -> base]} {
      continue
    }
    set twin [get_lib_cells -quiet */${base}_ASAP7_75t_L]
    set worst 1e9
    foreach pin [get_pins -quiet -of_objects $cell] {
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
    if {$twin ne "" && [dict exists $approved ${base}_ASAP7_75t_L] && $worst > $slvt_slack_floor} {
      replace_cell $cell [lindex $twin 0]
      incr swapped
    } else {
      incr kept
    }
  }
  puts "flow: $swapped SLVT cells to LVT above $slvt_slack_floor ps of setup slack, $kept kept"
}

# Mend what the extracted wires still miss, to the margins of the settings
repair_routed_stage $eco_setup_margin $eco_hold_margin $hold_padding $rules
read_routed_parasitics eco $rules
report_stage eco
save_stage eco
report_time eco $start
