# Pin placement

proc microns {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc die_box {} {
  set die [[ord::get_db_block] getDieArea]
  return [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
}

# Bands {from to ...} across a layer that the supply wires cover, widened by a margin
proc grid_bands {layer_name axis margin} {
  set bands {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} {
          continue
        }
        if {$axis eq "y"} {
          lappend bands [expr {[microns [$wire yMin]] - $margin}] [expr {[microns [$wire yMax]] + $margin}]
        } else {
          lappend bands [expr {[microns [$wire xMin]] - $margin}] [expr {[microns [$wire xMax]] + $margin}]
        }
      }
    }
  }
  return $bands
}

# Track positions of a layer along one axis inside [low, high], outside the bands
proc free_tracks {layer_name axis low high bands} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$axis eq "y"} {
    set positions [$grid getGridY]
  } else {
    set positions [$grid getGridX]
  }
  set free {}
  foreach position $positions {
    set um [microns $position]
    if {$um < $low || $um > $high} {
      continue
    }
    set covered 0
    foreach {from to} $bands {
      if {$um >= $from && $um <= $to} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend free $um
    }
  }
  return $free
}

# Slots {position layer} for a number of pins over a stretch, every pin at
# least two tracks from the next on its layer. Each layer takes a share in
# proportion to its free tracks, spread evenly over them.
proc pin_slots {count axis low high layers bands} {
  set capacity 0
  foreach layer $layers {
    set tracks($layer) [free_tracks $layer $axis $low $high [dict_get_or $bands $layer {}]]
    set room($layer) [expr {([llength $tracks($layer)] + 1) / 2}]
    incr capacity $room($layer)
  }
  if {$count > $capacity} {
    error "pins: $count pins need more than the $capacity places from $low to $high um on $layers"
  }
  set left $count
  foreach layer $layers {
    set share($layer) [expr {min($room($layer), $left, int(floor(double($count) * $room($layer) / $capacity)))}]
    incr left -$share($layer)
  }
  foreach layer $layers {
    set extra [expr {min($left, $room($layer) - $share($layer))}]
    incr share($layer) $extra
    incr left -$extra
  }

  set slots {}
  foreach layer $layers {
    set free [llength $tracks($layer)]
    set taken $share($layer)
    for {set index 0} {$index < $taken} {incr index} {
      set track [expr {$taken == 1 ? $free / 2 : int(round($index * ($free - 1) / double($taken - 1)))}]
      lappend slots [list [lindex $tracks($layer) $track] $layer]
    }
  }
  return [lsort -real -index 0 $slots]
}

proc pin_width {layer_name} {
  return [microns [[[ord::get_db_tech] findLayer $layer_name] getWidth]]
}

# Put one pin on the die edge with its centre on a track
proc edge_pin {name edge layer position length} {
  lassign [die_box] x0 y0 x1 y1
  set width [pin_width $layer]
  switch $edge {
    west  { set location [list [expr {$x0 + $length / 2}] $position]; set size [list $length $width] }
    east  { set location [list [expr {$x1 - $length / 2}] $position]; set size [list $length $width] }
    south { set location [list $position [expr {$y0 + $length / 2}]]; set size [list $width $length] }
    north { set location [list $position [expr {$y1 - $length / 2}]]; set size [list $width $length] }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size
}

# Spread pins in order over a stretch of one edge. bands is a dict of
# covered bands by layer.
proc spread_pins {names edge low high layers bands length} {
  set axis [expr {$edge in {west east} ? "y" : "x"}]
  foreach name $names slot [pin_slots [llength $names] $axis $low $high $layers $bands] {
    lassign $slot position layer
    edge_pin $name $edge $layer $position $length
  }
  puts "pins: [llength $names] on the $edge edge from $low to $high um"
}

# Place pairs {west east} of pins at equal heights, in order from the top down
proc place_pin_pairs {pairs low high layers bands length} {
  set slots [lreverse [pin_slots [llength $pairs] y $low $high $layers $bands]]
  foreach pair $pairs slot $slots {
    lassign $pair west east
    lassign $slot position layer
    if {$west ne ""} {
      edge_pin $west west $layer $position $length
    }
    if {$east ne ""} {
      edge_pin $east east $layer $position $length
    }
  }
  puts "pins: [llength $pairs] west and east pairs from $low to $high um"
}

proc dict_get_or {dictionary key default} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return $default
}

# Port names of the design that match a glob, in bit order
proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      lappend names $name
    }
  }
  return [lsort -command compare_bits $names]
}

proc compare_bits {a b} {
  set base_a [regsub {\[\d+\]$} $a ""]
  set base_b [regsub {\[\d+\]$} $b ""]
  if {$base_a ne $base_b} {
    return [string compare $base_a $base_b]
  }
  set bit_a -1
  set bit_b -1
  regexp {\[(\d+)\]$} $a -> bit_a
  regexp {\[(\d+)\]$} $b -> bit_b
  return [expr {$bit_a - $bit_b}]
}

# Order the bits of a bus by their place in a symbol first, then by symbol
proc interleave_bits {names width} {
  set keyed {}
  foreach name $names {
    regexp {\[(\d+)\]$} $name -> bit
    lappend keyed [list [expr {$bit % $width}] [expr {$bit / $width}] $name]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Fail on any port that the floorplan left unplaced
proc check_pins_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$bterm getBPins]] == 0} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing] > 0} {
    error "pins: [llength $missing] ports unplaced, such as [lrange $missing 0 4]"
  }
  puts "pins: every port placed"
}

# Supply vias and short supply shapes within a margin of the band of signal
# pins along the west and east edges. Rails, their vias and the straps that
# run along the band may stay.
proc pin_band_supply_shapes {margin} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set reach 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box xMin] == [$die xMin] || [$box xMax] == [$die xMax]} {
          set reach [expr {max($reach, [$box dx])}]
        }
      }
    }
  }
  set band [expr {$reach + round($margin * [$block getDbUnitsPerMicron])}]
  set long [expr {4 * $band}]
  set west [expr {[$die xMin] + $band}]
  set east [expr {[$die xMax] - $band}]
  set shapes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {([$box xMin] >= $west && [$box xMax] <= $east) || [via_touches $box M1]} {
          continue
        }
        if {[$box isVia] || [$box dx] < $long} {
          lappend shapes $box
        }
      }
    }
  }
  puts "flow: [llength $shapes] supply shapes within [microns $band] um of the west and east edges"
  return $shapes
}

# Whether a supply via has metal on a layer
proc via_touches {box layer_name} {
  if {![$box isVia]} {
    return 0
  }
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  foreach shape [$via getBoxes] {
    if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq $layer_name} {
      return 1
    }
  }
  return 0
}

# Move each block by less than a track so that its pins on a layer meet the
# layer's tracks of the design around it
proc align_blocks_to_tracks {layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set xs [[$block findTrackGrid $layer] getGridX]
  set origin [lindex $xs 0]
  set pitch [expr {[lindex $xs 1] - $origin}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set offsets {}
    foreach iterm [$inst getITerms] {
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$shape getTechLayer] eq $layer} {
            lassign [$iterm getAvgXY] found x y
            lappend offsets [expr {($x - $origin) % $pitch}]
          }
        }
      }
    }
    set offsets [lsort -unique -integer $offsets]
    if {[llength $offsets] == 0 || $offsets eq {0}} {
      continue
    }
    if {[llength $offsets] > 1} {
      error "flow: pins of [$inst getName] on $layer_name lie on several grids"
    }
    set shift [expr {$offsets > $pitch / 2 ? $pitch - $offsets : -$offsets}]
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $shift}] $y
    $inst setPlacementStatus $status
    puts "flow: [$inst getName] moved by [microns $shift] um onto the $layer_name tracks"
  }
}
