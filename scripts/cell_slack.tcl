# Worst slack of every instance

source [file join [file dirname [info script]] .. flow lib common.tcl]
set corner [need_env SLACK_CORNER]
set check [need_env SLACK_CHECK]
set def [need_file [need_env SLACK_DEF]]
set spef [need_file [need_env SLACK_SPEF]]
set sdc [need_file [need_env SLACK_SDC]]
set table [need_env SLACK_TABLE]
set start [clock milliseconds]
set property [dict get {setup slack_max hold slack_min} $check]

# Read the final layout at one corner with the sign-off extraction. The
# wires are read again after the constraints, whose port budgets ask for
# clock arrivals before their loads are set.
read_technology
read_libraries $corner
read_def $def

# Swap the masters of a list of instances, for a what-if
if {[info exists ::env(SLACK_SWAP)] && $::env(SLACK_SWAP) ne ""} {
  set file [open [need_file $::env(SLACK_SWAP)]]
  set swapped 0
  foreach line [split [read $file] \n] {
    set fields [split $line \t]
    if {[llength $fields] != 2} {
      continue
    }
    lassign $fields name master
    set inst [get_cells -quiet [string map {[ \\[ ] \\] * \\* ? \\?} $name]]
    set cell [get_lib_cells */$master]
    if {[llength $inst] != 1 || [llength $cell] != 1} {
      error "cell_slack: cannot swap $name to $master"
    }
    replace_cell $inst $cell
    incr swapped
  }
  close $file
  puts "cell_slack: $swapped instances swapped"
}
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
read_spef $spef
puts [format "cell_slack: %s read at %s in %.0f s" $design_name $corner [expr {([clock milliseconds] - $start) / 1000.0}]]

# Report the level's worst path for comparison with sign-off
set worst [sta::time_sta_ui [sta::worst_slack_cmd [dict get {setup max hold min} $check]]]
puts [format "cell_slack: worst %s slack %.2f ps" $check $worst]

# Report the slew and latency at the register clock pins
set slews {}
set latencies {}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  set late [get_property $pin arrival_max_rise]
  if {[string is double -strict $slew] && [string is double -strict $late] && abs($late) < 1e6} {
    lappend slews $slew
    lappend latencies $late
  }
}
if {[llength $latencies] > 0} {
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  puts [format "cell_slack: %d register clock pins, slew at most %.1f ps, latency %.1f to %.1f ps, mean %.1f ps" \
    [llength $latencies] [tcl::mathfunc::max {*}$slews] [tcl::mathfunc::min {*}$latencies] \
    [tcl::mathfunc::max {*}$latencies] $mean]
}

# Write the worst slack over each instance's pins, and the delay of each
# cell of one input and one output at the corner's early arrival. An
# instance on no timed path gets neither.
proc early_arrival {pin} {
  set times {}
  foreach edge {rise fall} {
    set value [get_property $pin arrival_min_$edge]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      lappend times $value
    }
  }
  if {[llength $times] == 0} {
    return ""
  }
  return [tcl::mathfunc::min {*}$times]
}

set file [open $table.new w]
puts $file "instance\tmaster\tslack_ps\tdelay_ps"
set timed 0
set count 0
foreach inst [get_cells *] {
  set slack ""
  set inputs {}
  set outputs {}
  foreach pin [get_pins -quiet -of_objects $inst] {
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      lappend inputs $pin
    } elseif {$direction eq "output"} {
      lappend outputs $pin
    }
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      continue
    }
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  set delay ""
  if {$slack ne ""} {
    incr timed
    set slack [format %.3f $slack]
    if {[llength $inputs] == 1 && [llength $outputs] == 1} {
      set in [early_arrival [lindex $inputs 0]]
      set out [early_arrival [lindex $outputs 0]]
      if {$in ne "" && $out ne ""} {
        set delay [format %.3f [expr {$out - $in}]]
      }
    }
  }
  puts $file "[get_full_name $inst]\t[get_property $inst ref_name]\t$slack\t$delay"
  incr count
  if {$count % 20000 == 0} {
    puts "cell_slack: $count instances"
  }
}
close $file
file rename -force $table.new $table
puts [format "cell_slack: %d instances, %d on timed paths, written to %s in %.0f s" \
  $count $timed $table [expr {([clock milliseconds] - $start) / 1000.0}]]

# Sum the power of the workload's activity at this corner, for a what-if
# against the sign-off power of the same layout
if {[info exists ::env(SLACK_ACTIVITY)] && $::env(SLACK_ACTIVITY) ne ""} {
  # The annotation keeps its figures in an array of the namespace ::so.
  namespace eval ::so {}
  source [need_file $::env(SLACK_ACTIVITY)]
  set sums {0.0 0.0 0.0}
  foreach inst [get_cells *] {
    set parts [lrange [sta::instance_power $inst [sta::cmd_scene]] 0 2]
    set sums [lmap sum $sums part $parts {expr {$sum + $part}}]
  }
  lassign $sums internal switching leakage
  puts [format "cell_slack: power %.4f mW, internal %.4f, switching %.4f, leakage %.4f" \
    [expr {($internal + $switching + $leakage) * 1e3}] [expr {$internal * 1e3}] \
    [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
}
