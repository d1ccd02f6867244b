# Clock, routing and final stages

# Approved clock tree cells that the loaded libraries hold
proc tree_cells {} {
  set cells {}
  set file [open [need_file [file join [need_env PNR_CELLS] tree_cells.txt]]]
  foreach name [split [read $file] \n] {
    set name [string trim $name]
    if {$name ne "" && [string match $::tree_cell_pattern $name] && [llength [get_lib_cells -quiet */$name]] > 0} {
      lappend cells $name
    }
  }
  close $file
  if {[llength $cells] == 0} {
    error "flow: no approved clock tree cell in the loaded libraries"
  }
  return $cells
}

# Take the clock pins of macros off a clock net, so that the tree builder
# balances the registers alone. Returns the pins taken off.
proc detach_macro_clocks {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  set detached {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isInputSignal]} {
      lappend detached $iterm
    }
  }
  foreach iterm $detached {
    $iterm disconnect
    puts "flow: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] taken off $net_name"
  }
  return $detached
}

# Whether a clock net reaches a port through buffers and inverters alone,
# with no clock gate on the way
proc ungated_clock_net {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [driver_iterm $net]
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# Leaf nets of the clock tree: nets driven by a buffer or inverter that
# reach register clock pins. A leaf behind a clock gate is left out, because
# a macro hung on it would stop with the gated registers.
proc register_leaves {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
      continue
    }
    set driver [driver_iterm $net]
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {![ungated_clock_net $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [is_scan_flop [$iterm getInst]]} {
        lappend leaves [list $net $driver]
        break
      }
    }
  }
  return $leaves
}

# Give the buffers that drive register clock pins a smaller master of the
# same threshold voltage. The sizes are pairs: {BUFx12 BUFx8} turns
# BUFx12_ASAP7_75t_L into BUFx8_ASAP7_75t_L. A leaf that an SRAM hangs on
# keeps its size, because the SRAM's clock pin took the smaller leaves'
# slew to 63 ps at TT, over the limit of 60 ps.
proc resize_clock_leaves {sizes} {
  set db [ord::get_db]
  dict for {from to} $sizes {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp "^${from}_(ASAP7_75t_\\w+)\$" [[$inst getMaster] getName] -> suffix]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL"} {
        continue
      }
      set leaf 0
      set macro 0
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          set macro 1
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
          set leaf 1
        }
      }
      set master [$db findMaster ${to}_$suffix]
      if {!$leaf || $macro || $master eq "NULL"} {
        continue
      }
      $inst swapMaster $master
      incr count
    }
    puts "flow: $count clock leaf buffers from $from to $to"
  }
}

# Hang each macro clock pin on the leaf net of the register tree whose
# driver stands nearest to it
proc hang_on_leaves {iterms} {
  set leaves [register_leaves]
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set distance 1e18
    foreach leaf $leaves {
      lassign $leaf net driver
      lassign [$driver getAvgXY] found leaf_x leaf_y
      set gap [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$gap < $distance} {
        set distance $gap
        set best $net
      }
    }
    $iterm connect $best
    puts [format "flow: %s/%s on %s, driver %.1f um away" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$best getName] [microns $distance]]
  }
}

# Read the constraints again once the tree stands, so that the port budgets
# count from the registers' mean clock arrival
proc read_tree_constraints {clock_layer} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer $clock_layer
}

# Restore a stage that stands behind the clock tree
proc restore_clocked_stage {stage corners clock_layer} {
  set ::clock_tree_built 1
  restore_stage $stage $corners
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer $clock_layer
}

# Clock latency and skew at each loaded corner, into the log and a report
proc report_tree {stage} {
  set file [open [file join $::out_dir reports $stage.clock.rpt] w]
  foreach corner [corners] {
    with_output_to_variable latency {report_clock_latency -corner $corner}
    with_output_to_variable skew {report_clock_skew -corner $corner}
    set text "$latency$skew"
    puts $file "corner $corner\n$text"
    puts "flow: clock at $corner\n$text"
  }
  close $file
}

# The technology LEF gives the cut layers no resistance, so that extraction
# would take every via as a short. Give each cut layer the kit's via
# resistance from its RC settings, which state it in kilohms; the database
# holds ohms. The sign-off extraction counts the same resistances, and
# without them the top's long clock branches read up to 11 ps faster at FF
# than at sign-off.
proc set_cut_resistances {} {
  set path [need_file [file join $::platform_dir setRC.tcl]]
  set file [open $path]
  set tech [ord::get_db_tech]
  set count 0
  foreach line [split [read $file] \n] {
    if {![regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name value]} {
      continue
    }
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || $layer eq ""} {
      error "flow: $path names cut layer $name, which the technology lacks"
    }
    $layer setResistance [expr {$value * 1000.0}]
    incr count
  }
  close $file
  if {$count == 0} {
    error "flow: no via resistance in $path"
  }
  puts "flow: $count cut layers take the kit's via resistance"
}

# Extract the routed wires and hand them to every scene. The file goes to
# the stage's SPEF, which the timer reads once for each scene.
proc read_extracted_parasitics {stage rules} {
  set spef [file join $::out_dir $stage.spef]
  set_cut_resistances
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $spef
  }
}

# Time a routed stage on the extraction that the release closes on: the
# sign-off extraction from release 1.2, the layout tool's own before
proc read_routed_parasitics {stage rules} {
  if {$::signoff_extraction} {
    read_signoff_parasitics $stage
  } else {
    read_extracted_parasitics $stage $rules
  }
}

# Repair a routed stage on that extraction, routing again after each round
proc repair_routed_stage {setup_margin hold_margin padding rules} {
  if {$::signoff_extraction} {
    repair_on_signoff_extraction $setup_margin $hold_margin $padding
  } else {
    repair_extracted_timing $setup_margin $hold_margin $padding $rules
  }
}

proc count_lines {path pattern} {
  set count 0
  if {[file exists $path]} {
    set file [open $path]
    foreach line [split [read $file] \n] {
      if {[string match $pattern $line]} {
        incr count
      }
    }
    close $file
  }
  return $count
}

# Count the router's violations on the design as it stands
proc count_route_violations {stage} {
  set report [file join $::out_dir reports $stage.drc.rpt]
  check_routes $report
  set count [count_lines $report "violation type:*"]
  puts "flow: $stage has $count router violations"
  return $count
}

# Count the gcell edges over capacity in a congestion report
proc count_overflow {report} {
  set count [count_lines $report "violation type:*congestion*"]
  puts "flow: [file tail $report] lists $count gcell edges over capacity"
  return $count
}

# Add routing figures to a stage's figures, in place of earlier values
proc report_routes {stage figures} {
  set path [file join $::out_dir reports $stage.figures]
  set lines {}
  if {[file exists $path]} {
    set file [open $path]
    foreach line [split [string trimright [read $file] \n] \n] {
      if {![dict exists $figures [lindex $line 0]]} {
        lappend lines $line
      }
    }
    close $file
  }
  dict for {key value} $figures {
    lappend lines "$key $value"
  }
  set file [open $path w]
  puts $file [join $lines \n]
  close $file
}

# Midway between the early and the late arrival of a clock's rising edge at
# a pin, at one corner
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $pin]}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "flow: no rising clock edge reaches $pin"
  }
  return [expr {($early + $late) / 2}]
}

proc pin_name {iterm} {
  return [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Clock latency inside a hardened block, midway between the shortest and the
# longest clock tree path of its timing view, at the slew that its pin sees
proc block_insertion {iterm corner} {
  set file [open [need_file [string map [list CORNER $corner] [need_env PNR_PARTITION_LIB]]]]
  set text [read $file]
  close $file
  set pin [[$iterm getMTerm] getName]
  set at [string first "pin(\"$pin\")" $text]
  set slew [get_property [get_pins [pin_name $iterm]] slew_max]
  set times {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\)[^"]*values\("([^"]+)"\)} $kind]
    if {![regexp -start $at $pattern $text -> template values]} {
      error "flow: the timing view has no $kind clock tree path at $pin"
    }
    regexp [format {lu_table_template\(%s\)[^)]*index_1\("([^"]+)"\)} $template] $text -> slews
    lappend times [interpolate [split $slews ,] [split $values ,] $slew]
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
}

proc interpolate {xs ys x} {
  set last [expr {[llength $xs] - 1}]
  for {set index 0} {$index < $last - 1 && $x > [lindex $xs [expr {$index + 1}]]} {incr index} {}
  set x0 [lindex $xs $index]
  set x1 [lindex $xs [expr {$index + 1}]]
  set y0 [lindex $ys $index]
  set y1 [lindex $ys [expr {$index + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# Mean clock latency of the flops inside the blocks whose clock pins are given
proc block_flop_latency {iterms corner} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [clock_arrival [pin_name $iterm] $corner] + [block_insertion $iterm $corner]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# Mean, least and largest clock latency of a group of register clock pins
proc group_latency {iterms corner} {
  set times {}
  foreach iterm $iterms {
    lappend times [clock_arrival [pin_name $iterm] $corner]
  }
  return [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Corners of the functional mode, the mode of the session's first scene
proc corners {} {
  set mode [sta::scene_mode_name [lindex [sta::scenes] 0]]
  set names {}
  foreach scene [sta::scenes] {
    if {[sta::scene_mode_name $scene] eq $mode} {
      lappend names [$scene name]
    }
  }
  return $names
}

# Size each tap so that the blocks' clock pins meet at every corner. A tap
# takes the tree cell whose arrival lies nearest to the mean of all taps.
proc match_taps {taps iterms} {
  set cells [lsearch -all -inline -glob [tree_cells] BUF*]
  for {set round 0} {$round < 3} {incr round} {
    set means {}
    foreach corner [corners] {
      set arrivals [lmap iterm $iterms {clock_arrival [pin_name $iterm] $corner}]
      dict set means $corner [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    }
    foreach tap $taps iterm $iterms {
      choose_cell $tap $cells {
        set gap 0.0
        foreach corner [corners] {
          set gap [expr {max($gap, abs([clock_arrival [pin_name $iterm] $corner] - [dict get $means $corner]))}]
        }
        set gap
      }
    }
  }
  foreach tap $taps iterm $iterms {
    puts "clock: [$tap getName] [[$tap getMaster] getName],[join [lmap corner [corners] {format " %.1f ps at %s" [clock_arrival [pin_name $iterm] $corner] $corner}] ,]"
  }
}

# Give an instance the cell of a list for which a script returns least
proc choose_cell {inst cells script} {
  set best [[$inst getMaster] getName]
  set least [uplevel 1 $script]
  foreach cell $cells {
    $inst swapMaster [find_master $cell]
    set trial [uplevel 1 $script]
    if {$trial < $least} {
      set least $trial
      set best $cell
    }
  }
  $inst swapMaster [find_master $best]
  return $least
}

# Delay a register group's root until its mean latency meets the mean
# latency of the blocks' flops at the slow corner, then size the last delay
# buffer for the nearest match at every corner
proc delay_group {group net iterms blocks delay_cell} {
  set targets {}
  foreach corner [corners] {
    dict set targets $corner [block_flop_latency $blocks $corner]
  }
  set added {}
  while {1} {
    set mean [lindex [group_latency $iterms ss] 0]
    set step [expr {[llength $added] > 0 ? $mean - $last_mean : 20.0}]
    if {[dict get $targets ss] - $mean < $step / 2} {
      break
    }
    set last_mean $mean
    set buffer [insert_buffer -net [$net getName] -buffer_cell $delay_cell -buffer_name ${group}_delay -net_name ${group}_delay]
    lappend added [[ord::get_db_block] findInst [get_full_name $buffer]]
    estimate_parasitics -placement
  }
  if {[llength $added] > 0} {
    set cells [lsearch -all -inline -glob [tree_cells] BUF*]
    choose_cell [lindex $added 0] $cells {
      set gap 0.0
      foreach corner [corners] {
        set gap [expr {max($gap, abs([lindex [group_latency $iterms $corner] 0] - [dict get $targets $corner]))}]
      }
      set gap
    }
  }
  foreach corner [corners] {
    puts [format "clock: %s registers at %.1f ps against %.1f ps of the blocks' flops at %s, %d delay buffers" \
      $group [lindex [group_latency $iterms $corner] 0] [dict get $targets $corner] $corner [llength $added]]
  }
  return $added
}

# Latency of the blocks' flops and of each register group at every loaded
# corner, into the log and a report
proc report_block_clocks {stage blocks groups} {
  set file [open [file join $::out_dir reports $stage.latency.rpt] w]
  foreach corner [corners] {
    set lines [list "corner $corner" [format "%-28s %9s %9s %9s" item pin inside flops]]
    foreach iterm $blocks {
      set pin [clock_arrival [pin_name $iterm] $corner]
      set inside [block_insertion $iterm $corner]
      lappend lines [format "%-28s %9.1f %9.1f %9.1f" [pin_name $iterm] $pin $inside [expr {$pin + $inside}]]
    }
    lappend lines [format "%-28s %9s %9s %9s" group mean least largest]
    dict for {group iterms} $groups {
      if {[llength $iterms] > 0} {
        lappend lines [format "%-28s %9.1f %9.1f %9.1f" $group {*}[group_latency $iterms $corner]]
      }
    }
    puts $file [join $lines \n]
    puts "flow: clock latency at $stage\n[join $lines \n]"
  }
  close $file
}

# Time scan shift beside the functional mode at the same corners, so that
# repairs and reports see the shift paths too. Naming the first mode drops
# what the session read into its default mode, so the functional
# constraints are read again under their own name.
proc add_shift_mode {corners} {
  read_sdc -mode func [need_file [need_env PNR_SDC]]
  set_propagated_clock [all_clocks]
  read_sdc -mode shift [need_file [need_env PNR_SHIFT_SDC]]
  foreach corner $corners {
    define_scene shift_$corner -mode shift -liberty [corner_libraries $corner]
  }
  set_scene shift_[lindex $corners 0]
  set_propagated_clock [all_clocks]
  set_scene [lindex $corners 0]
  puts "flow: modes func and shift at [join $corners {, }]"
}

# Clock pins of the blocks that a clock port reaches, as {x iterm}, west to east
proc block_clock_pins {port master} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [clock_source $iterm] eq $port} {
        lassign [$iterm getAvgXY] found x y
        lappend pins [list [microns $x] $iterm]
      }
    }
  }
  return [lsort -real -index 0 $pins]
}

# Clock pins of the registers that a clock port reaches, in groups: beyond
# the outer blocks' clock pins they belong to the end regions, and between
# these to the north margin on either side of the middle
proc register_groups {port blocks} {
  set west_edge [lindex $blocks 0 0]
  set east_edge [lindex $blocks end 0]
  set middle [expr {($west_edge + $east_edge) / 2}]
  set groups [dict create west {} east {} margin_west {} margin_east {}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [is_clock_gate $inst]
        || [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] || [clock_source $iterm] ne $port} {
      continue
    }
    set x [lindex [inst_centre $inst] 0]
    if {$x < $west_edge} {
      dict lappend groups west $iterm
    } elseif {$x > $east_edge} {
      dict lappend groups east $iterm
    } elseif {$x < $middle} {
      dict lappend groups margin_west $iterm
    } else {
      dict lappend groups margin_east $iterm
    }
  }
  dict for {group iterms} $groups {
    puts "flow: [llength $iterms] registers of $port in the $group group"
  }
  return $groups
}

# Clock nets from a register pin up to the clock port, port side first
proc clock_path_nets {iterm} {
  set nets {}
  while {[set net [$iterm getNet]] ne "NULL"} {
    set nets [linsert $nets 0 $net]
    if {[llength [$net getBTerms]] > 0} {
      break
    }
    set driver [driver_iterm $net]
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set iterm [[$driver getInst] findITerm A]
  }
  return $nets
}

# The clock net nearest the registers that feeds every register of a group
proc group_root {iterms} {
  set common [clock_path_nets [lindex $iterms 0]]
  foreach iterm [lrange $iterms 1 end] {
    set path [clock_path_nets $iterm]
    set length 0
    while {$length < [llength $common] && $length < [llength $path]
           && [lindex $common $length] eq [lindex $path $length]} {
      incr length
    }
    set common [lrange $common 0 [expr {$length - 1}]]
  }
  return [lindex $common end]
}

# Add delay buffers at the root of each register group whose mean latency
# falls short of the mean latency of the blocks' flops at the slow corner by
# more than a tolerance, about one buffer for each step of delay. Returns the
# buffers added, by group.
proc delay_short_groups {groups blocks delay_cell step tolerance} {
  set target [block_flop_latency $blocks ss]
  set added [dict create]
  dict for {group iterms} $groups {
    if {[llength $iterms] == 0} {
      continue
    }
    set gap [expr {$target - [lindex [group_latency $iterms ss] 0]}]
    set count [expr {$gap > $tolerance ? max(1, int(round($gap / $step))) : 0}]
    puts [format "flow: %s registers %.1f ps short of the blocks' flops, %d delay buffers" $group $gap $count]
    if {$count == 0} {
      continue
    }
    set root [group_root $iterms]
    unset_dont_touch [get_nets [$root getName]]
    for {set index 0} {$index < $count} {incr index} {
      set buffer [insert_buffer -net [$root getName] -buffer_cell $delay_cell \
        -buffer_name ${group}_delay -net_name ${group}_delay]
      dict lappend added $group [[ord::get_db_block] findInst [get_full_name $buffer]]
    }
    set_dont_touch [get_nets [$root getName]]
  }
  return $added
}

# Size the first delay buffer of each group for the nearest match with the
# blocks' flops at every corner
proc size_group_delays {groups blocks added} {
  set targets {}
  foreach corner [corners] {
    dict set targets $corner [block_flop_latency $blocks $corner]
  }
  set cells [lsearch -all -inline -glob [tree_cells] BUF*]
  dict for {group buffers} $added {
    set iterms [dict get $groups $group]
    choose_cell [lindex $buffers 0] $cells {
      set gap 0.0
      foreach corner [corners] {
        set gap [expr {max($gap, abs([lindex [group_latency $iterms $corner] 0] - [dict get $targets $corner]))}]
      }
      set gap
    }
    puts "flow: $group delay buffer sized to [[[lindex $buffers 0] getMaster] getName]"
  }
}

# Keep inverters out of the repairs. Rebuffering with inverters puts them
# between a flop's QN and the next scan input, or into the scan enable's
# tree, where scan wants buffers alone.
proc bar_inverters {} {
  set_dont_use [get_lib_cells {*/INV* */CKINV*}]
}

source [file join $::flow_dir lib wire_rc.tcl]
source [file join $::flow_dir lib extraction.tcl]
