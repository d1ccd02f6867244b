# Partition functional ECO on the routed database

source [file join [file dirname [info script]] .. flow lib common.tcl]
source [file join $flow_dir lib pins.tcl]
source [file join $flow_dir lib scan.tcl]
source [file join $flow_dir lib stages.tcl]
source [file join $flow_dir pdm_partition setup.tcl]
set start [stage_clock]

# Restore the start database, the fill taken out
set clock_wire_layer M5
set ::clock_tree_built 1
read_libraries {ss ff}
read_db [need_file [need_env ECO_START_ODB]]
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
add_shift_mode {ss ff}
set_routing_layers -signal $signal_layers -clock $clock_layers
bar_inverters
set rules [file join $platform_dir rcx_patterns.rules]
set block [ord::get_db_block]
remove_fillers
set start_insts {}
foreach inst [$block getInsts] {
  lappend start_insts [$inst getName]
}
puts "eco: [llength $start_insts] cells in the start database"
global_route -start_incremental

source [need_file [need_env ECO_PATCH]]

# Net of a reference of the patch
proc patch_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    port {
      # take the port buffer's output, as the start's logic does
      set net [port_net $name]
      set inputs {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] != 1} {
        return $net
      }
      set buffer [[lindex $inputs 0] getInst]
      if {[string match BUF* [[$buffer getMaster] getName]]} {
        foreach iterm [$buffer getITerms] {
          if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
          }
        }
      }
      return $net
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: no instance $name"
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "eco: $name/$pin has no net"
      }
      return $net
    }
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
  }
  error "eco: unknown reference $reference"
}

# Centre of an instance in database units
proc centre_dbu {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Centre of the placed cells on a set of nets, one cell left out
proc nets_centre {nets self} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$inst ne $self && [$inst isPlaced]} {
        lassign [centre_dbu $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Nets of an instance's signal pins
proc inst_nets {inst} {
  set nets {}
  foreach iterm [signal_iterms $inst] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Create the new flops as scan flops, and the gates
array set changed_nets {}
array set new_cells {}
foreach flop $eco_flops {
  lassign $flop name master like
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
    error "eco: flop $name of $master has no scan twin"
  }
  set inst [odb::dbInst_create $block [find_master SDFHx${drive}_ASAP7_75t_$vt] $name]
  [$inst findITerm QN] connect [odb::dbNet_create $block "eco_flop[array size new_cells]_QN"]
  set new_cells($name) 1
}
foreach cell $eco_cells {
  lassign $cell name master origin
  odb::dbInst_create $block [find_master $master] $name
  set new_cells($name) 1
}

# Join the gates' pins
foreach entry $eco_pins {
  lassign $entry name pin reference
  set net [patch_net $reference]
  [[$block findInst $name] findITerm $pin] connect $net
  set changed_nets([$net getName]) 1
}

# Drive the changed and new registers from their cones, keeping the old
# drivers for the sweep below
set old_drivers {}
foreach entry $eco_targets {
  lassign $entry name pin reference
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    set changed_nets([$old getName]) 1
    set driver [driver_iterm $old]
    if {$driver ne ""} {
      lappend old_drivers [[$driver getInst] getName]
    }
  }
  set net [patch_net $reference]
  $iterm connect $net
  set changed_nets([$net getName]) 1
}

# Remove what only fed the old cones
set removed {}
array set removed_names {}
while {[llength $old_drivers] > 0} {
  set name [lindex $old_drivers 0]
  set old_drivers [lrange $old_drivers 1 end]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [info exists new_cells($name)]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF|ICG|fakeram|TAP)} $master]} {
    continue
  }
  set loads 0
  set inputs {}
  foreach iterm [signal_iterms $inst] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    } else {
      lappend inputs $net
    }
  }
  if {$loads > 0} {
    continue
  }
  foreach net $inputs {
    set changed_nets([$net getName]) 1
    set driver [driver_iterm $net]
    if {$driver ne ""} {
      lappend old_drivers [[$driver getInst] getName]
    }
  }
  lappend removed "$name ($master)"
  set removed_names($name) 1
  foreach iterm [signal_iterms $inst] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      set changed_nets([$net getName]) 1
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $inst
}
puts "eco: [llength $removed] cells of the old cones removed"
foreach entry $removed {
  puts "eco: removed $entry"
}

# Place each new cell at the centre of what it joins, in rounds from the
# start cells inwards
set unplaced [lreverse [concat [lmap flop $eco_flops {lindex $flop 0}] [lmap cell $eco_cells {lindex $cell 0}]]]
for {set round 0} {$round < 8 && [llength $unplaced] > 0} {incr round} {
  set left {}
  foreach name $unplaced {
    set inst [$block findInst $name]
    set centre [nets_centre [inst_nets $inst] $inst]
    if {$centre eq ""} {
      lappend left $name
      continue
    }
    lassign $centre x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
  }
  set unplaced $left
}
if {[llength $unplaced] > 0} {
  error "eco: [llength $unplaced] new cells join no placed cell, such as [lindex $unplaced 0]"
}

# Clock, scan enable and chain of each new flop from the nearest start
# register on its clock net. The flop goes into that register's chain just
# ahead of it.
foreach flop $eco_flops {
  lassign $flop name master like
  set inst [$block findInst $name]
  lassign [centre_dbu $inst] x y
  set nearest ""
  set best 1e30
  foreach other $like {
    set candidate [$block findInst $other]
    if {$candidate eq "NULL" || ![is_scan_flop $candidate]} {
      continue
    }
    lassign [centre_dbu $candidate] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $candidate
    }
  }
  if {$nearest eq ""} {
    error "eco: no scan flop shares the clock of $name"
  }
  foreach pin {CLK SE} {
    set net [[$nearest findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    set changed_nets([$net getName]) 1
  }
  set link [$nearest findITerm SI]
  set chain [$link getNet]
  $link disconnect
  [$inst findITerm SI] connect $chain
  set output [[$inst findITerm QN] getNet]
  $link connect $output
  set changed_nets([$chain getName]) 1
  set changed_nets([$output getName]) 1
  puts [format "eco: %s on the clock, enable and chain of %s, %.1f um away" $name [$nearest getName] \
    [expr {$best / double([$block getDbUnitsPerMicron])}]]
}

# Legalize the new cells alone. The start cells stay locked through the
# repair below too, whose legalization would otherwise move them.
global_connect
set held {}
foreach name $start_insts {
  if {[info exists removed_names($name)]} {
    continue
  }
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
check_placement
foreach name [array names new_cells] {
  foreach net [inst_nets [$block findInst $name]] {
    set changed_nets([$net getName]) 1
  }
}

# Route the changed nets again, and drop those left without pins
set rerouted 0
set dropped 0
foreach name [lsort [array names changed_nets]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr dropped
  } else {
    incr rerouted
  }
}
puts "eco: $dropped nets without pins dropped"
puts "eco: [array size new_cells] cells added, $rerouted nets to route again"
global_route -end_incremental -congestion_report_file [file join $out_dir reports eco.congestion.rpt]
set drc [file join $out_dir reports eco_route.drc.rpt]
detailed_route -output_drc $drc -verbose 1
report_routes eco_route [dict create router_violations [count_lines $drc "violation type:*"]]

# Time on extracted wires and repair what the change broke
read_extracted_parasitics eco_route $rules
report_stage eco_route
repair_extracted_timing 0 10 $hold_padding $rules
foreach inst $held {
  $inst setPlacementStatus PLACED
}
read_extracted_parasitics eco $rules
report_stage eco
save_stage eco
report_time eco $start
