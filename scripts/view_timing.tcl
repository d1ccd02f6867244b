# Top timing, partitions by their timing views or by their netlists

source [file join [file dirname [info script]] .. flow lib common.tcl]
set start [clock milliseconds]
set corner [need_env VIEW_CORNER]
set mode [need_env VIEW_MODE]
set reading [need_env VIEW_READING]
set partition_cell [need_env VIEW_PARTITION_CELL]
set top_spef [need_file [need_env VIEW_TOP_SPEF]]

proc ps {seconds} {
  return [format "%.1f" [sta::time_sta_ui $seconds]]
}

# Read the top's final netlist with each partition as its timing view, or
# with the partition's final netlist and wires in each of its instances
if {$reading eq "liberty"} {
  read_libraries $corner
  read_verilog [need_file [need_env VIEW_TOP_NETLIST]]
  link_design $design_name
} elseif {$reading eq "flat"} {
  unset -nocomplain ::env(PNR_PARTITION_LIB)
  read_libraries $corner
  read_verilog [need_file [need_env VIEW_PARTITION_NETLIST]]
  read_verilog [need_file [need_env VIEW_TOP_NETLIST]]
  link_design -hier $design_name
} else {
  error "view: reading $reading is neither liberty nor flat"
}
set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $partition_cell" *] {get_full_name $cell}]]
if {[llength $partitions] == 0} {
  error "view: no instance of $partition_cell in $design_name"
}
read_spef $top_spef
if {$reading eq "flat"} {
  set partition_spef [need_file [need_env VIEW_PARTITION_SPEF]]
  foreach partition $partitions {
    read_spef -path $partition $partition_spef
  }
}

# Time the mode behind the built trees, the top's wires read again after
# the constraints' loads
set ::clock_tree_built 1
read_sdc [need_file [need_env VIEW_SDC]]
set_propagated_clock [all_clocks]
read_spef $top_spef
puts "view: $mode at $corner, partitions read as $reading, after [expr {([clock milliseconds] - $start) / 1000}] s"

# The register that the port budgets of each clock count from, which the
# constraints chose near the mean clock arrival of the registers that this
# reading sees (their variables core_reference and reg_reference), and its
# early and late clock arrival
set references [open [file join [need_env PNR_OUT] references.txt.new] w]
foreach clock {core_clk reg_clk} {
  set name ::[lindex [split $clock _] 0]_reference
  if {![info exists $name]} {
    error "view: the constraints set no [string range $name 2 end]"
  }
  set reference [set $name]
  set at [lsearch -exact $reference -reference_pin]
  if {$at < 0} {
    puts "view: budgets of $clock count from the clock edge"
    puts $references "$clock|clock edge|0|0"
    continue
  }
  set pin [get_pins [lindex $reference [expr {$at + 1}]]]
  set early [format %.1f [get_property $pin arrival_min_rise]]
  set late [format %.1f [get_property $pin arrival_max_rise]]
  puts "view: budgets of $clock count from [get_full_name $pin], early $early ps, late $late ps"
  puts $references "$clock|[get_full_name $pin]|$early|$late"
}
close $references
file rename -force [file join [need_env PNR_OUT] references.txt.new] [file join [need_env PNR_OUT] references.txt]

# Pins of the partitions and register pins of the top
set partition_inputs {}
set partition_outputs {}
set partition_clocks {}
foreach partition $partitions {
  lappend partition_inputs {*}[get_pins -filter "direction == input" $partition/*]
  lappend partition_outputs {*}[get_pins -filter "direction == output" $partition/*]
}
set top_clock_pins {}
foreach pin [all_registers -clock_pins] {
  set head [lindex [split [get_full_name $pin] /] 0]
  if {$head ni $partitions} {
    lappend top_clock_pins $pin
  } elseif {$reading eq "flat"} {
    lappend partition_clocks $pin
  }
}
if {$reading eq "liberty"} {
  foreach partition $partitions {
    lappend partition_clocks {*}[get_pins $partition/core_clk]
  }
}
set top_registers [get_cells -of_objects $top_clock_pins]
set top_starts [concat $top_clock_pins [all_inputs -no_clocks]]
set top_ends [concat $top_registers [all_outputs]]

# Paths of each kind. A partition input is an endpoint of its timing view,
# but a pin on the way in the netlist.
set into [expr {$reading eq "liberty" ? "-to" : "-through"}]
set kinds [list \
  "top inputs" [list -from [all_inputs -no_clocks] -to $top_ends] \
  "top outputs" [list -from $top_clock_pins -to [all_outputs]] \
  "top registers" [list -from $top_clock_pins -to $top_registers] \
  "top to partition" [list -from $top_starts $into $partition_inputs] \
  "partition to partition" [list -from $partition_clocks -through $partition_outputs $into $partition_inputs] \
  "partition to top" [list -from $partition_clocks -through $partition_outputs -to $top_ends]]

set out_dir [need_env PNR_OUT]
set table [open [file join $out_dir paths.txt.new] w]
set report [file join $out_dir paths.rpt]
file delete $report
foreach {kind arguments} $kinds {
  foreach {check side} {setup max hold min} {
    set path ""
    foreach candidate [find_timing_paths {*}$arguments -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      if {$path eq "" || [$candidate slack] < [$path slack]} {
        set path $candidate
      }
    }
    if {$path eq ""} {
      puts $table "$kind|$check|none||"
      continue
    }
    puts $table "$kind|$check|[ps [$path slack]]|[get_full_name [$path startpoint]]|[get_full_name [$path endpoint]]"
    puts "view: $kind $check [ps [$path slack]] ps"
    report_checks {*}$arguments -path_delay $side -group_path_count 1 -sort_by_slack -format full_clock_expanded -digits 1 >> $report
  }
}

# Worst of the whole design, which in the flat reading holds the paths
# inside the partitions too
puts $table "all|setup|[ps [sta::worst_slack_cmd max]]||"
puts $table "all|hold|[ps [sta::worst_slack_cmd min]]||"
close $table
file rename -force [file join $out_dir paths.txt.new] [file join $out_dir paths.txt]

# Paths named for measurement (VIEW_TRACE: a check, setup or hold, and the
# path's pins with -from, -through and -to_pin, paths apart by ';'). A
# partition pin is an endpoint of its timing view, but a pin on the way in
# the netlist, so -to_pin becomes -to or -through. Each path is written in
# full, with slews, loads and input pins, and summed up in trace.txt.
if {[info exists ::env(VIEW_TRACE)] && [string trim $::env(VIEW_TRACE)] ne ""} {
  set traces [open [file join $out_dir trace.txt.new] w]
  set trace_report [file join $out_dir trace.rpt]
  file delete $trace_report
  foreach line [split [string trim $::env(VIEW_TRACE)] \;] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    set check [lindex $line 0]
    set side [dict get {setup max hold min} $check]
    set pins [lrange $line 1 end]
    set arguments [string map [list -to_pin [expr {$reading eq "liberty" ? "-to" : "-through"}]] $pins]
    set paths [find_timing_paths {*}$arguments -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      error "view: no $check path $pins"
    }
    set path [lindex $paths 0]
    puts $traces [join [list $check $pins [ps [$path slack]] [get_full_name [$path startpoint]] \
      [get_full_name [$path endpoint]] [ps [$path arrival]] [ps [$path required]] [ps [$path check_crpr]]] |]
    puts "view: measured $check $pins: [ps [$path slack]] ps"
    with_output_to_variable text {
      report_checks {*}$arguments -path_delay $side -format full_clock_expanded -fields {slew cap input_pins} -digits 2
    }
    set file [open $trace_report a]
    puts $file "measured $check $pins\n$text"
    close $file
  }
  close $traces
  file rename -force [file join $out_dir trace.txt.new] [file join $out_dir trace.txt]
}
puts "view: done after [expr {([clock milliseconds] - $start) / 1000}] s"
