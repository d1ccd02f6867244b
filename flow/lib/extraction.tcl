# Timing on the sign-off extraction

# Extract the design as it stands with the sign-off extractor and hand the
# wires to every scene. OpenROAD can't read the layout tool's database, so
# the layout goes to it as DEF, in a child session. The rules hold a single
# model, so one file serves every corner.
proc read_signoff_parasitics {stage} {
  set start [clock milliseconds]
  set folder [file join $::out_dir signoff_extraction]
  file mkdir $folder
  set def [file join $folder $stage.def]
  set log [file join $folder $stage.log]
  set written [file join $folder ${::design_name}_signoff.spef]
  set spef [file join $::out_dir $stage.spef]
  file delete -force $written $spef

  # Write the layout
  write_def $def

  # Extract in OpenROAD
  set script [need_file [file join $::flow_dir .. scripts extract_corners.tcl]]
  set program [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
  set settings [list FLOW_HOME=$::env(FLOW_HOME) PNR_BLOCK=$::design_name PNR_OUT=$folder \
    EXTRACT_DEF=$def HANDOFF_CORNERS=signoff]
  if {[catch {exec env {*}$settings $program -no_splash -no_init -threads [thread_count] -exit $script >& $log} message]} {
    error "flow: sign-off extraction of $stage failed ($message), see $log"
  }
  if {![file exists $written] || [file size $written] == 0} {
    error "flow: sign-off extraction of $stage wrote no SPEF, see $log"
  }
  file rename $written $spef
  file delete $def
  set extracted [clock milliseconds]

  # Read the wires into every scene
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $spef
  }
  check_annotation $stage
  puts [format "flow: %s on the sign-off extraction, extracted in %.1f s, read in %.1f s" $stage \
    [expr {($extracted - $start) / 1000.0}] [expr {([clock milliseconds] - $extracted) / 1000.0}]]
}

# Stop on drivers that the SPEF left without wires, which would time as
# ideal nets. Outputs that drive no pin have no wires to extract.
proc check_annotation {stage} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "flow: no parasitic annotation figures for $stage:\n$text"
  }
  set missing {}
  foreach line [split $text \n] {
    if {[regexp {^\s+(\S+)\s*$} $line -> driver] && [driver_net $driver] ne ""} {
      lappend missing $driver
    }
  }
  if {[llength $missing] > 0 || $partial > 0} {
    error "flow: [llength $missing] drivers of $stage lack wires and $partial have them in part,\
      such as [lrange $missing 0 4]"
  }
  puts "flow: every loaded driver of $stage has wires, $count drive no pin"
}

# Net of a driver pin or port that reaches other pins, or "" if none. A
# name that matches nothing counts as loaded, so that it is reported.
proc driver_net {name} {
  set block [ord::get_db_block]
  if {[regexp {^(.*)/([^/]+)$} $name -> inst_name pin]} {
    foreach candidate [list $inst_name [string map {\\ ""} $inst_name]] {
      set inst [$block findInst $candidate]
      if {$inst ne "NULL"} {
        break
      }
    }
    if {$inst eq "NULL" || [set iterm [$inst findITerm $pin]] eq "NULL"} {
      return $name
    }
    set net [$iterm getNet]
  } else {
    set port [$block findBTerm [string map {\\ ""} $name]]
    if {$port eq "NULL"} {
      return $name
    }
    set net [$port getNet]
  }
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    return ""
  }
  return [$net getName]
}

# Master, place and pin nets of every cell
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $states
}

# Cells added, resized, moved, joined to other nets and removed between two
# states, by name
proc compare_cells {before after} {
  set changes [dict create new {} resized {} moved {} rewired {} removed {}]
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      dict lappend changes new $name
      continue
    }
    lassign [dict get $before $name] master location orient nets
    if {[lindex $state 0] ne $master} {
      dict lappend changes resized $name
    } elseif {[lindex $state 1] ne $location || [lindex $state 2] ne $orient} {
      dict lappend changes moved $name
    } elseif {[lindex $state 3] ne $nets} {
      dict lappend changes rewired $name
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      dict lappend changes removed $name
    }
  }
  return $changes
}

# Nets whose pins changed or moved between two states. A cell that was
# only joined to other nets brings the nets of the pins that changed.
proc changed_nets {before after changes} {
  set names [dict create]
  foreach kind {new resized moved} {
    foreach name [dict get $changes $kind] {
      foreach net [lindex [dict get $after $name] 3] {
        dict set names $net 1
      }
    }
  }
  foreach kind {resized moved removed} {
    foreach name [dict get $changes $kind] {
      foreach net [lindex [dict get $before $name] 3] {
        dict set names $net 1
      }
    }
  }
  foreach name [dict get $changes rewired] {
    foreach old [lindex [dict get $before $name] 3] new [lindex [dict get $after $name] 3] {
      if {$old ne $new} {
        dict set names $old 1
        dict set names $new 1
      }
    }
  }
  dict unset names ""
  return [dict keys $names]
}

# Setup WNS and TNS and hold WNS of every scene, and the worst of them
proc scene_figures {} {
  set figures [dict create]
  foreach scene [sta::scenes] {
    set name [$scene name]
    dict set figures $name [list [worst_slack -max -scene $name] \
      [total_negative_slack -max -scene $name] [worst_slack -min -scene $name]]
  }
  dict set figures all [list [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
  return $figures
}

proc report_round {file round figures changes violations} {
  set lines {}
  dict for {name values} $figures {
    lappend lines [format "round %d %-9s setup WNS %7.1f ps  TNS %8.1f ps  hold WNS %7.1f ps" $round $name {*}$values]
  }
  set counts [lmap kind {new resized moved removed} {llength [dict get $changes $kind]}]
  lappend lines [format "round %d %d cells added, %d resized, %d moved, %d removed, %d router violations" \
    $round {*}$counts $violations]
  foreach line $lines {
    puts "flow: $line"
    puts $file $line
  }
  flush $file
}

# How far setup and hold fall short of their margins, in ps
# Pins over their slew, capacitance or fanout limit
proc electrical_violations {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  return [regexp -all -line {VIOLATED} $text]
}

proc shortfall {figures setup_margin hold_margin} {
  lassign [dict get $figures all] wns tns hold
  return [expr {max(0.0, $setup_margin - $wns) + max(0.0, $hold_margin - $hold)}]
}

# Repair setup and hold on the sign-off extraction, in rounds of repair,
# legalization of the changed cells, routing of the changed nets and
# extraction. Ends when both meet their margins or a round gains nothing;
# such a round is taken back. Returns the number of cells added.
proc repair_on_signoff_extraction {setup_margin hold_margin padding {rounds 3}} {
  set block [ord::get_db_block]

  # Load the layout tool's hooks that take a round back
  if {[info commands begin_design_trial] eq ""} {
    source [need_file [need_env PNR_EXTRACTION_HOOKS]]
  }
  set report [open [file join $::out_dir reports signoff_repair.rpt] w]
  set none [dict create new {} resized {} moved {} removed {}]
  read_signoff_parasitics signoff_round0
  set figures [scene_figures]
  report_round $report 0 $figures $none 0
  set added 0
  set electrical [electrical_violations]
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [dict get $figures all] wns tns hold
    set setup_misses [expr {$wns < $setup_margin}]
    set hold_misses [expr {$hold < $hold_margin}]
    if {!$setup_misses && !$hold_misses && $electrical == 0} {
      break
    }
    set start [clock milliseconds]
    begin_design_trial
    set before [cell_states]
    global_route -start_incremental

    # Repair on the extracted wires. Nets under case analysis, such as
    # scan_mode at the top, get buffers only from the design repair.
    if {$electrical > 0} {
      repair_design
    }
    if {$setup_misses} {
      repair_timing -setup -setup_margin $setup_margin
    }
    if {$hold_misses} {
      repair_hold $hold_margin $padding
    }

    # Legalize the new, resized and moved cells alone
    set changes [compare_cells $before [cell_states]]
    set movable [dict create]
    foreach kind {new resized moved} {
      foreach name [dict get $changes $kind] {
        dict set movable $name 1
      }
    }
    set held {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    detailed_placement
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    check_placement

    # Take the wires off the nets whose pins changed
    set after [cell_states]
    set changes [compare_cells $before $after]
    set nets [changed_nets $before $after $changes]
    set unwired 0
    foreach name $nets {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unwired
      }
    }
    puts "flow: round $round routes [llength $nets] nets again, $unwired of them had wires"

    # Route the changed nets
    global_route -end_incremental
    set drc [file join $::out_dir reports signoff_round$round.drc.rpt]
    detailed_route -output_drc $drc -verbose 0
    set violations [count_lines $drc "violation type:*"]

    # Time the round on the sign-off extraction
    read_signoff_parasitics signoff_round$round
    set last $figures
    set figures [scene_figures]
    report_round $report $round $figures $changes $violations
    puts [format "flow: round %d took %.1f s" $round [expr {([clock milliseconds] - $start) / 1000.0}]]

    # Keep the round if it comes nearer the margins, or holds as near with
    # less TNS, and routes clean
    set gap [shortfall $figures $setup_margin $hold_margin]
    set last_gap [shortfall $last $setup_margin $hold_margin]
    set tns [lindex [dict get $figures all] 1]
    set last_tns [lindex [dict get $last all] 1]
    set last_electrical $electrical
    set electrical [electrical_violations]
    puts "flow: round $round leaves $electrical pins over their limits, against $last_electrical"
    if {$violations == 0 && ($gap < $last_gap - 0.05 || ($gap <= $last_gap && $tns > $last_tns + 0.05)
        || ($electrical < $last_electrical && $gap <= $last_gap + 0.05))} {
      end_design_trial 1
      incr added [expr {[llength [dict get $changes new]] - [llength [dict get $changes removed]]}]
      continue
    }
    end_design_trial 0
    set figures [scene_figures]
    set electrical $last_electrical
    puts [format "flow: round %d taken back, %.1f ps short of the margins against %.1f ps before it, %d router violations" \
      $round $gap $last_gap $violations]
    puts $report "round $round taken back"
    if {abs([shortfall $figures $setup_margin $hold_margin] - $last_gap) > 0.01} {
      error "flow: the design taken back after round $round does not time as before it"
    }
    break
  }
  close $report
  lassign [dict get $figures all] wns tns hold
  puts [format "flow: on the sign-off extraction WNS %.1f ps, TNS %.1f ps, hold %.1f ps, %d cells added" \
    $wns $tns $hold $added]
  return $added
}
