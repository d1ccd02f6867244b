# Flow library

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]

proc need_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flow: environment variable $name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file exists $path]} {
    error "flow: missing input $path"
  }
  return $path
}

# Load the layout tool's hooks: the clock tree, hold repair, repair on
# extracted wires and the route and wiring checks, whose commands and
# options differ between tools
source [need_file [need_env PNR_HOOKS]]

set design_name [need_env PNR_BLOCK]
set out_dir [need_env PNR_OUT]
file mkdir $out_dir [file join $out_dir reports]

# Value of an integer constant of the RTL package, also one written as an
# expression of earlier constants
proc package_constant {name} {
  set file [open [file join $::flow_dir .. rtl pdm_pkg.sv]]
  set text [read $file]
  close $file
  set values [dict create]
  foreach {match constant expression} [regexp -all -inline {localparam\s+int\s+(\w+)\s*=\s*([^;]+);} $text] {
    set expression [regsub -all {\m([A-Z_][A-Z0-9_]*)\M} $expression {[dict get $values \1]}]
    dict set values $constant [expr [subst $expression]]
  }
  if {![dict exists $values $name]} {
    error "flow: no constant $name in the package"
  }
  return [dict get $values $name]
}

# Read a release's own settings, which follow the level's
proc read_release_settings {} {
  if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
    uplevel #0 [list source [need_file $::env(PNR_SETTINGS)]]
    puts "flow: release settings from $::env(PNR_SETTINGS)"
  }
}

# Technology and cells

proc read_technology {} {
  set lef_dir [file join $::platform_dir lef]
  read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
  foreach vt {R L SL} {
    read_lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  read_lef [file join $lef_dir fakeram7_128x64.lef]
  if {[info exists ::env(PNR_PARTITION_LEF)]} {
    read_lef [need_file $::env(PNR_PARTITION_LEF)]
  }
}

# Liberty files of one corner (ss, ff or tt)
proc corner_libraries {corner} {
  set lib_dir [file join $::platform_dir lib NLDM]
  set tag [dict get {ss SS ff FF tt TT} $corner]
  set files {}
  foreach vt {RVT LVT SLVT} {
    lappend files \
      [file join $lib_dir asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz] \
      [file join $lib_dir asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz] \
      [file join $lib_dir asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz] \
      [file join $lib_dir asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] \
      [file join $lib_dir asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib]
  }

  # The memory has a typical view only, so every corner reads that one.
  lappend files [file join $lib_dir fakeram7_128x64.lib]

  if {[info exists ::env(PNR_PARTITION_LIB)]} {
    lappend files [need_file [string map [list CORNER $corner] $::env(PNR_PARTITION_LIB)]]
  }
  return $files
}

proc read_libraries {corners} {
  source [file join $::platform_dir liberty_suppressions.tcl]
  if {[llength $corners] == 1} {
    foreach file [corner_libraries $corners] {
      read_liberty $file
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [corner_libraries $corner] {
      read_liberty -corner $corner $file
    }
  }
}

# Netlist, constraints and cell bars

proc read_constraints {} {
  read_sdc [need_file [need_env PNR_SDC]]
  source [file join $::platform_dir setRC.tcl]

  # The list also names cells of libraries that the layout never reads.
  set bars {}
  set file [open [need_file [file join [need_env PNR_CELLS] dont_use.txt]]]
  foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend bars {*}[get_lib_cells -quiet */$line]
    }
  }
  close $file
  if {[llength $bars] > 0} {
    set_dont_use $bars
  }
  puts "flow: [llength $bars] library cells barred"
}

proc load_netlist {} {
  read_verilog [need_file [need_env PNR_NETLIST]]
  link_design $::design_name
  read_constraints
}

# Stages

proc save_stage {stage} {
  set start [clock milliseconds]
  write_db [file join $::out_dir $stage.odb]
  write_def [file join $::out_dir $stage.def]
  write_verilog [file join $::out_dir $stage.v]
  puts [format "flow: saved %s in %.1f s" $stage [expr {([clock milliseconds] - $start) / 1000.0}]]
}

proc restore_stage {stage corners} {
  read_libraries $corners
  read_db [need_file [file join $::out_dir $stage.odb]]
  read_constraints
  puts "flow: restored $stage"
}

proc stage_clock {} {
  return [clock milliseconds]
}

proc report_time {label start} {
  puts [format "flow: %s took %.1f min" $label [expr {([clock milliseconds] - $start) / 60000.0}]]
}

# Area of every cell but fill, split into standard cells and blocks
proc cell_area {} {
  set standard 0.0
  set blocks 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      set blocks [expr {$blocks + $area}]
    } else {
      set standard [expr {$standard + $area}]
    }
  }
  return [list $standard $blocks]
}

proc core_area {} {
  set core [[ord::get_db_block] getCoreArea]
  return [expr {[$core dx] * [$core dy] / 1e6}]
}

# Write the stage's figures and timing to its reports
proc report_stage {stage {timing 1}} {
  set base [file join $::out_dir reports $stage]
  lassign [cell_area] standard blocks
  set utilization [expr {100.0 * ($standard + $blocks) / [core_area]}]
  set instances [llength [[ord::get_db_block] getInsts]]

  if {!$timing} {
    puts [format "flow: %s  instances %d  utilization %.1f%%" $stage $instances $utilization]
    return
  }

  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $base.setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $base.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $base.electrical.rpt

  set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set file [open $base.figures w]
  puts $file "stage $stage"
  puts $file "instances $instances"
  puts $file [format "standard_cell_area_um2 %.1f" $standard]
  puts $file [format "macro_area_um2 %.1f" $blocks]
  puts $file [format "utilization_pct %.1f" $utilization]
  puts $file [format "setup_wns_ps %.1f" $wns]
  puts $file [format "setup_tns_ps %.1f" $tns]
  puts $file [format "hold_wns_ps %.1f" $hold]
  close $file

  puts [format "flow: %s  instances %d  utilization %.1f%%  WNS %.1f ps  TNS %.1f ps  hold %.1f ps" \
    $stage $instances $utilization $wns $tns $hold]
}

# Command options from a dict of settings
proc options {settings} {
  set result {}
  dict for {key value} $settings {
    lappend result -$key $value
  }
  return $result
}

# Count placed cells whose centre lies farther than a distance from the
# nearest tap of their row
proc check_tap_distance {tap_pattern distance} {
  set block [ord::get_db_block]
  set taps [dict create]
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set row [$box yMin]
    if {[string match $tap_pattern [$master getName]]} {
      dict lappend taps $row $x
    } else {
      lappend cells [list $row $x]
    }
  }
  set far 0
  set worst 0.0
  dict for {row xs} $taps {
    dict set taps $row [lsort -real $xs]
  }
  foreach cell $cells {
    lassign $cell row x
    set nearest 1e9
    if {[dict exists $taps $row]} {
      foreach tap [dict get $taps $row] {
        set gap [expr {abs($tap - $x)}]
        if {$gap < $nearest} {
          set nearest $gap
        }
        if {$tap > $x} {
          break
        }
      }
    }
    set worst [expr {max($worst, $nearest)}]
    if {$nearest > $distance} {
      incr far
    }
  }
  puts [format "flow: taps within %.1f um of %d cells, %d beyond, worst %.1f um" $distance [llength $cells] $far $worst]
  if {$far > 0} {
    error "flow: $far cells lie beyond $distance um from a tap"
  }
}
