# Flat timing across the hierarchy

source [file join [file dirname [info script]] .. flow lib common.tcl]
set start [clock milliseconds]
set corner [need_env FLAT_CORNER]
set mode [need_env FLAT_MODE]
set path_count 5

proc elapsed {} {
  return [format "%.0f s" [expr {([clock milliseconds] - $::start) / 1000.0}]]
}

proc ps {seconds} {
  return [format "%.1f" [sta::time_sta_ui $seconds]]
}

# Read both levels' final netlists, each partition as a module of the top
read_libraries $corner
read_verilog [need_file [need_env FLAT_PARTITION_NETLIST]]
read_verilog [need_file [need_env FLAT_TOP_NETLIST]]
link_design -hier $design_name
set partition_cell [need_env FLAT_PARTITION_CELL]
set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $partition_cell" *] {get_full_name $cell}]]
if {[llength $partitions] == 0} {
  error "flat: no instance of $partition_cell in $design_name"
}
puts "flat: $mode at $corner, partitions [join $partitions {, }], linked after [elapsed]"

# Annotate the top's wires, and the partition's under each instance
set top_spef [need_file [need_env FLAT_TOP_SPEF]]
set partition_spef [need_file [need_env FLAT_PARTITION_SPEF]]
read_spef $top_spef
foreach partition $partitions {
  read_spef -path $partition $partition_spef
}

# Time the mode behind the built trees. The port budgets count from the
# mean clock arrival, which the SDC measures on the wires read above. The
# top's SPEF is read again because the SDC's loads are timed wrongly until
# then.
set ::clock_tree_built 1
read_sdc [need_file [need_env FLAT_SDC]]
set_propagated_clock [all_clocks]
read_spef $top_spef
puts "flat: parasitics and constraints read after [elapsed]"

# Write the full listing to detail.txt, and the lines of the summary, each
# behind its table's tag, to summary.part. That file only appears once the
# session is through, so a session that stops leaves none.
set out_dir [need_env PNR_OUT]
set result [open [file join $out_dir detail.txt] w]
set summary [open [file join $out_dir summary.part.new] w]
puts $result "mode $mode, corner $corner"

# Count the drivers of loaded nets that have no parasitics
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set section ""
set bare {}
set partial 0
foreach line [split $text \n] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section bare
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set section partial
  } elseif {[string trim $line] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins -quiet [string trim $line]]]
    if {$section eq "bare" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend bare [string trim $line]
    } elseif {$section eq "partial"} {
      incr partial
    }
  }
}
puts $result [format "  parasitics: %d loaded drivers without, %d in part" [llength $bare] $partial]

# Slack and failing endpoints of the whole block
set figures {}
set slack_row [list $mode $corner]
foreach {check side} {setup max hold min} {
  set wns [ps [sta::worst_slack_cmd $side]]
  set tns [ps [sta::total_negative_slack_cmd $side]]
  set failing 0
  foreach end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    if {[$end slack] < 0} {
      incr failing
    }
  }
  dict set figures $check [list $wns $tns $failing]
  lappend slack_row $wns $tns $failing
  puts $result [format "  %-6s WNS %8s ps  TNS %10s ps  %d failing endpoints" $check: $wns $tns $failing]
  puts "flat: $check WNS $wns ps, TNS $tns ps, $failing failing endpoints"
}
puts $summary [format "slack|%-6s %-6s %10s %11s %8d %10s %11s %8d" {*}$slack_row]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > [file join $out_dir setup.rpt]
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > [file join $out_dir hold.rpt]

# Register clock pins of the top and of each partition
set top_clock_pins {}
set partition_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set owner [lsearch -inline -exact $partitions [lindex [split $name /] 0]]
  if {$owner eq ""} {
    lappend top_clock_pins $pin
  } else {
    dict lappend partition_clock_pins $owner $pin
  }
}
set all_partition_clock_pins [concat {*}[dict values $partition_clock_pins]]
set top_starts [concat $top_clock_pins [all_inputs -no_clocks]]
set top_ends [concat [get_cells -of_objects $top_clock_pins] [all_outputs]]

proc partition_pins {partitions direction {pattern *}} {
  set pins {}
  foreach partition $partitions {
    lappend pins {*}[get_pins -quiet -filter "direction == $direction" $partition/$pattern]
  }
  return $pins
}

# Clock pin of the register behind a path's start or end pin; empty at a port
proc register_clock_pin {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $other is_register_clock]} {
      return $other
    }
  }
  return ""
}

# Clock arrival at a pin, midway between early and late, so that the
# derates' spread stays out of the skew; empty for no pin
proc midway_arrival {pin} {
  if {$pin eq ""} {
    return ""
  }
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

proc latency_text {value} {
  return [expr {$value eq "" ? "port" : [format "%.1f" $value]}]
}

# The worst paths of a set, one for each endpoint, with the clock arrival
# at both ends. Skew is the capture arrival less the launch arrival.
proc worst_paths {arguments side count} {
  set ends [find_timing_paths {*}$arguments -path_delay $side -group_path_count $count -endpoint_path_count 1]
  set ranked [lsort -real -index 0 [lmap end $ends {list [$end slack] $end}]]
  set rows {}
  foreach entry [lrange $ranked 0 [expr {$count - 1}]] {
    set end [lindex $entry 1]
    set launch [midway_arrival [register_clock_pin [$end startpoint]]]
    set capture [midway_arrival [register_clock_pin [$end endpoint]]]
    set skew [expr {$launch eq "" || $capture eq "" ? "" : $capture - $launch}]
    lappend rows [list [ps [$end slack]] [get_full_name [$end startpoint]] [get_full_name [$end endpoint]] \
      [latency_text $launch] [latency_text $capture] [latency_text $skew]]
  }
  return $rows
}

# Paths that cross a partition's edge
set partition_inputs [partition_pins $partitions input]
set partition_outputs [partition_pins $partitions output]
set crossings [list \
  "top to partition" [list -from $top_starts -through $partition_inputs] \
  "partition to partition" [list -from $all_partition_clock_pins -through $partition_inputs] \
  "partition to top" [list -from $all_partition_clock_pins -through $partition_outputs -to $top_ends]]
puts $result "  worst paths across partition edges (ps; clock arrival midway between early and late, skew is capture less launch)"
foreach {label arguments} $crossings {
  set worst {}
  foreach {check side} {setup max hold min} {
    set rows [worst_paths $arguments $side $path_count]
    lappend worst [expr {[llength $rows] ? [lindex $rows 0 0] : "none"}]
    if {[llength $rows] == 0} {
      puts $result [format "    %-24s %-5s none" $label $check]
      continue
    }
    foreach row $rows {
      lassign $row slack from to launch capture skew
      puts $result [format "    %-24s %-5s slack %7s  launch %6s  capture %6s  skew %6s  %s -> %s" \
        $label $check $slack $launch $capture $skew $from $to]
    }
    report_checks {*}$arguments -path_delay $side -group_path_count 2 -format full_clock_expanded \
      -digits 1 >> [file join $out_dir boundary.rpt]
    puts "flat: $label $check worst slack [lindex $rows 0 0] ps"
  }
  puts $summary [format "crossing|%-6s %-6s %-24s %10s %10s" $mode $corner $label {*}$worst]
}

# Mean clock arrival, midway between early and late, of a set of clock pins
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [midway_arrival $pin]}]
  }
  return [expr {[llength $pins] ? $sum / [llength $pins] : ""}]
}

# Level that holds a pin: a partition instance, or the top
proc owner {pin} {
  if {[$pin is_top_level_port]} {
    return top
  }
  set head [lindex [split [get_full_name $pin] /] 0]
  return [expr {$head in $::partitions ? $head : "top"}]
}

# Registers and worst paths on a hop over a partition's edge, from the
# worst path through each of its pins that runs from one level to the other.
# Returns the launch and capture clock pins, and the slack and skew of the
# worst setup and hold paths.
proc hop {pins from to} {
  set launch [dict create]
  set capture [dict create]
  set worst [dict create max {} min {}]
  foreach pin $pins {
    foreach side {max min} {
      set end [lindex [find_timing_paths -through $pin -path_delay $side -group_path_count 1] 0]
      if {$end eq "" || [owner [$end startpoint]] ne $from || [owner [$end endpoint]] ne $to} {
        continue
      }
      set launch_pin [register_clock_pin [$end startpoint]]
      set capture_pin [register_clock_pin [$end endpoint]]
      if {$side eq "max"} {
        foreach {group clock_pin} [list launch $launch_pin capture $capture_pin] {
          if {$clock_pin ne ""} {
            dict set $group [get_full_name $clock_pin] $clock_pin
          }
        }
      }
      set slack [sta::time_sta_ui [$end slack]]
      if {[dict get $worst $side] eq "" || $slack < [lindex [dict get $worst $side] 0]} {
        set skew [expr {$launch_pin eq "" || $capture_pin eq "" ? "" : [midway_arrival $capture_pin] - [midway_arrival $launch_pin]}]
        dict set worst $side [list $slack [latency_text $skew]]
      }
    }
  }
  return [list [dict values $launch] [dict values $capture] [dict get $worst max] [dict get $worst min]]
}

# Clock skew on the hops between the end regions and the outer partitions,
# whose west and east pins are known by their names
set first [lindex $partitions 0]
set last [lindex $partitions end]
set hops [list \
  "west end to $first" [concat [partition_pins $first input *west*] [partition_pins $first input scan_in*]] top $first \
  "$first to west end" [partition_pins $first output *west*] $first top \
  "east end to $last" [partition_pins $last input *east*] top $last \
  "$last to east end" [concat [partition_pins $last output *east*] [partition_pins $last output scan_out*]] $last top]
puts $result "  clock arrival on the hops between the end regions and the outer partitions (ps, mean of the registers)"
foreach {label pins from to} $hops {
  lassign [hop $pins $from $to] launch capture setup hold
  set launch_mean [mean_arrival $launch]
  set capture_mean [mean_arrival $capture]
  if {$launch_mean eq "" || $capture_mean eq ""} {
    puts $result [format "    %-24s no register path" $label]
    puts $summary [format "hop|%-6s %-6s %-24s no register path" $mode $corner $label]
    continue
  }
  set skew [expr {$capture_mean - $launch_mean}]
  puts $result [format "    %-24s launch %6.1f (%d)  capture %6.1f (%d)  skew %6.1f  worst setup %.1f (skew %s)  worst hold %.1f (skew %s)" \
    $label $launch_mean [llength $launch] $capture_mean [llength $capture] $skew {*}$setup {*}$hold]
  puts $summary [format "hop|%-6s %-6s %-24s %8.1f %8.1f %8.1f" $mode $corner $label $launch_mean $capture_mean $skew]
}

# Mean clock arrival of each partition's registers and its neighbour's
puts $result "  mean clock arrival of each partition's registers (ps)"
set previous ""
foreach partition $partitions {
  set mean [mean_arrival [dict get $partition_clock_pins $partition]]
  set step [expr {$previous eq "" ? "" : [format ", %+.1f from the west neighbour" [expr {$mean - $previous}]]}]
  puts $result [format "    %-24s %6.1f%s" $partition $mean $step]
  set previous $mean
}

# Judge negative slack
foreach check {setup hold} {
  lassign [dict get $figures $check] wns tns failing
  set verdict [expr {$wns >= 0 ? "PASS" : "FAIL"}]
  puts $summary "check|$verdict $mode $corner $check: WNS $wns ps, TNS $tns ps, $failing failing endpoints"
}
set verdict [expr {[llength $bare] == 0 ? "PASS" : "FAIL"}]
puts $summary "check|$verdict $mode $corner parasitics: [llength $bare] loaded drivers without parasitics[expr {[llength $bare] ? ", such as [lindex $bare 0]" : ""}]"
close $result
close $summary
file rename -force [file join $out_dir summary.part.new] [file join $out_dir summary.part]
puts "flat: $mode at $corner done after [elapsed]"
