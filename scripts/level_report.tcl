# Clock and area figures of a level's final database

source [file join [file dirname [info script]] .. flow lib common.tcl]
source [file join $flow_dir lib row.tcl]
set corner [need_env LEVEL_CORNER]
set out [need_env LEVEL_OUT]

# Read the final database at one corner with its extracted wires. The SPEF
# is read before the constraints, whose mean clock arrival needs the wires,
# and again after them, because the loads that they set are timed wrongly
# until then.
read_libraries $corner
read_db [need_file [file join $out_dir final.odb]]
set spef [need_file [file join $out_dir final.spef]]
read_spef $spef
set ::clock_tree_built 1
read_sdc [need_file [need_env PNR_SDC]]
set_propagated_clock [all_clocks]
read_spef $spef
puts "level: $design_name at $corner read"

set figures [open $out.new w]
puts $figures "level $design_name"
puts $figures "corner $corner"

# Utilization without fill and decaps. The partition's core is its outline
# less one row height at the south and north edges, as in the floorplan
# check; the top counts its own cells over its own rows.
set block [ord::get_db_block]
set cells 0.0
set blocks 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set blocks [expr {$blocks + $area}]
  } else {
    set cells [expr {$cells + $area}]
  }
}
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
if {$design_name eq "pdm_partition"} {
  set core [expr {[$die dx] / double($dbu) * ([$die dy] / double($dbu) - 2 * $partition_margin)}]
  set used [expr {$cells + $blocks}]
  set basis "cells, taps and SRAMs over the outline less the edge rows"
} else {
  set core 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set core [expr {$core + [$box dx] * [$box dy] / double($dbu) / $dbu}]
  }
  set used $cells
  set basis "own cells and taps over the own rows"
}
puts $figures [format "utilization_pct %.2f %s" [expr {100.0 * $used / $core}] $basis]
puts $figures [format "die_um %.3f %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]

# Clock arrival at a pin, midway between early and late
proc midway_arrival {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

# Register clock pins of a clock that its tree balances: rising-edge
# registers, without macros and clock gates, as the port budgets count them
proc tree_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
      continue
    }
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {!$gate} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# Clock pins of the registers on paths from and to the ports that a clock's
# budgets time. Bounded asynchronous paths form groups of their own and
# are left out.
proc port_registers {clock} {
  set pins [dict create]
  set from [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 -endpoint_path_count 1]
  set to [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 20]
  foreach {ends side} [list $from endpoint $to startpoint] {
    foreach end $ends {
      if {[$end path_group_name] ne $clock} {
        continue
      }
      set pin [$end $side]
      if {[$pin is_top_level_port]} {
        continue
      }
      foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
        if {[get_property $other is_register_clock]} {
          dict set pins [get_full_name $other] $other
        }
      }
    }
  }
  return [dict values $pins]
}

# Latency and spread of each clock's registers, and of its port registers
# against their mean
set text ""
foreach clock [get_clocks *] {
  set name [get_full_name $clock]
  if {[$clock is_virtual]} {
    continue
  }
  set sinks [tree_sinks $name]
  if {[llength $sinks] == 0} {
    puts $figures "clock $name registers 0"
    continue
  }
  set arrivals [lmap pin $sinks {midway_arrival $pin}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $figures [format "clock %s registers %d mean %.1f least %.1f largest %.1f" $name [llength $sinks] \
    $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

  set ports [port_registers $name]
  if {[llength $ports] == 0} {
    puts $figures "ports $name registers 0"
  } else {
    set worst 0.0
    set worst_pin ""
    set times {}
    foreach pin $ports {
      set time [midway_arrival $pin]
      lappend times $time
      if {abs($time - $mean) >= $worst} {
        set worst [expr {abs($time - $mean)}]
        set worst_pin [get_full_name $pin]
      }
    }
    puts $figures [format "ports %s registers %d mean %.1f least %.1f largest %.1f offset %.1f at %s" $name [llength $ports] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      $worst $worst_pin]
  }
  puts "level: $name at $corner, [llength $sinks] registers, [llength $ports] on port paths"

  with_output_to_variable latency {report_clock_latency -clock $name -digits 1}
  with_output_to_variable skew {report_clock_skew -clock $name -digits 1}
  append text "corner $corner\n$latency$skew\n"
}

# Clock arrival at the macros' clock pins
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[sta::is_clock $pin] && [get_property $pin direction] eq "input"} {
      lappend macro_clock_pins $pin
      puts $figures [format "macro_clock %s %.1f" [get_full_name $pin] [midway_arrival $pin]]
    }
  }
}

# Largest slew at a clock pin of a register or macro
set worst 0.0
set worst_pin ""
foreach pin [concat [all_registers -clock_pins] $macro_clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew >= $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts $figures [format "clock_pin_slew %.1f at %s" $worst $worst_pin]

close $figures
set file [open $out.rpt w]
puts -nonewline $file $text
close $file
file rename -force $out.new $out
puts "level: $design_name at $corner written to $out"
