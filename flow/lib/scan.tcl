# Scan swap and stitching

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "scan: no cell $name"
  }
  return $master
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc signal_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# Replace an instance by one of another master, keeping name, place and nets
proc replace_master {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set twin [odb::dbInst_create $block $master "${name}__scan"]
  foreach iterm [signal_iterms $inst] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  if {[$inst isPlaced]} {
    $twin setOrient [$inst getOrient]
    $twin setLocation {*}[$inst getLocation]
    $twin setPlacementStatus [$inst getPlacementStatus]
  }
  odb::dbInst_destroy $inst
  $twin rename $name
  return $twin
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# Net of the scan enable port, made if synthesis left the port unread
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Swap every plain flop for the scan flop of the same drive and Vt
proc scan_swap {} {
  set swapped 0
  set plain {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
      replace_master $inst [find_master SDFHx${drive}_ASAP7_75t_$vt]
      incr swapped
    } elseif {[regexp {^(DFF|DHL|DLL|SDFL|ASYNC)} $master]} {
      lappend plain "[$inst getName] ($master)"
    }
  }
  if {[llength $plain] > 0} {
    error "scan: [llength $plain] sequential cells have no scan twin, such as [lindex $plain 0]"
  }

  puts "scan: $swapped flops swapped"
}

# Join every scan enable pin, clock gates included, to the scan enable port.
# This waits until after the first placement, whose timing repair would
# otherwise buffer the enable with inverters.
proc join_scan_enable {enable_port} {
  set enable [port_net $enable_port]
  set joined 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_scan_flop $inst] || [is_clock_gate $inst]} {
      set iterm [$inst findITerm SE]
      if {[$iterm getNet] ne $enable} {
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
        $iterm connect $enable
      }
      incr joined
    }
  }
  remove_dead_cells
  puts "scan: $joined enable pins on $enable_port"
}

# Remove ties, buffers and inverters whose outputs no longer drive anything
proc remove_dead_cells {} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [[ord::get_db_block] getInsts] {
      set master [[$inst getMaster] getName]
      if {![regexp {^(TIE|BUF|HB|INV)} $master]} {
        continue
      }
      set used 0
      foreach iterm [signal_iterms $inst] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
          if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
            set used 1
          }
        }
      }
      if {!$used} {
        foreach iterm [signal_iterms $inst] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$iterm isOutputSignal]} {
            $iterm disconnect
            odb::dbNet_destroy $net
          }
        }
        odb::dbInst_destroy $inst
        incr removed
        set again 1
      }
    }
  }
  if {$removed > 0} {
    puts "scan: $removed dead ties and buffers removed"
  }
}

# Port or instance pin that a clock pin is driven from, through buffers,
# inverters and clock gates
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_clock_gate $inst]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm A]
    } else {
      return [$inst getName]
    }
  }
  return ""
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Scan units: single flops, and synchronizers whose flops stay together in
# stage order, so that no chain ends on a first stage. Each unit is
# {x y clock {inst ...}}.
proc scan_units {flops synchronizer_pattern} {
  set groups [dict create]
  set units {}
  foreach inst $flops {
    set name [$inst getName]
    if {[string match $synchronizer_pattern $name]} {
      dict lappend groups [regsub {\.[^.]*$} $name ""] $inst
    } else {
      lassign [inst_centre $inst] x y
      lappend units [list $x $y [clock_source [$inst findITerm CLK]] [list $inst]]
    }
  }

  dict for {group members} $groups {
    set ordered [synchronizer_order $members]
    lassign [inst_centre [lindex $ordered 0]] x y
    lappend units [list $x $y [clock_source [[lindex $ordered 0] findITerm CLK]] $ordered]
  }
  puts "scan: [llength $flops] flops in [llength $units] units, [dict size $groups] synchronizers"
  return $units
}

# Flops of one synchronizer, first stage first
proc synchronizer_order {members} {
  set next [dict create]
  set has_previous [dict create]
  foreach inst $members {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set reader [$iterm getInst]
      if {$reader in $members && [[$iterm getMTerm] getName] eq "D"} {
        dict set next $inst $reader
        dict set has_previous $reader 1
      }
    }
  }
  set first ""
  foreach inst $members {
    if {![dict exists $has_previous $inst]} {
      set first $inst
    }
  }
  if {$first eq ""} {
    error "scan: synchronizer [[lindex $members 0] getName] has no first stage"
  }
  set ordered [list $first]
  while {[dict exists $next [lindex $ordered end]] && [llength $ordered] < [llength $members]} {
    lappend ordered [dict get $next [lindex $ordered end]]
  }
  foreach inst $members {
    if {$inst ni $ordered} {
      lappend ordered $inst
    }
  }
  return $ordered
}

proc unit_size {unit} {
  return [llength [lindex $unit 3]]
}

# Cut units into a number of horizontal bands of equal flop count, top band first
proc cut_bands {units count} {
  set sorted [lsort -real -decreasing -index 1 $units]
  set total 0
  foreach unit $sorted {
    incr total [unit_size $unit]
  }
  set bands {}
  set band {}
  set filled 0
  set index 0
  foreach unit $sorted {
    lappend band $unit
    incr filled [unit_size $unit]
    if {$filled >= ($index + 1) * $total / double($count) && $index < $count - 1} {
      lappend bands $band
      set band {}
      incr index
    }
  }
  lappend bands $band
  while {[llength $bands] < $count} {
    lappend bands {}
  }
  return $bands
}

# Order the units of a band west to east in columns, up and down in turn
proc serpentine {units column_width} {
  set keyed {}
  foreach unit $units {
    set column [expr {int(floor([lindex $unit 0] / $column_width))}]
    set y [lindex $unit 1]
    if {$column % 2} {
      set y [expr {-$y}]
    }
    lappend keyed [list $column $y $unit]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Output net of a chain element: a flop's QN, or a port or macro pin
proc element_net {element} {
  set block [ord::get_db_block]
  if {[llength $element] == 1} {
    return [port_net $element]
  }
  lassign $element inst pin
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Drive a flop's SI, a macro pin or an output port from a net
proc drive_element {element net} {
  set block [ord::get_db_block]
  if {[llength $element] == 1} {
    set bterm [$block findBTerm $element]
    set old [$bterm getNet]
    if {$old ne "NULL" && $old ne $net} {
      $bterm disconnect
      if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
      } elseif {[$old getName] eq $element} {
        # A net left with the port's name would read as a second driver of the port.
        $old rename "scan_[string map {[ _ ] {}} $element]_chain"
      }
    }
    $bterm connect $net
    return
  }
  lassign $element inst pin
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# A lockup latch between two clock domains, open while the source clock is low
proc lockup_latch {source_flop net name} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [find_master DLLx1_ASAP7_75t_R] $name]
  [$latch findITerm CLK] connect [[$source_flop findITerm CLK] getNet]
  [$latch findITerm D] connect $net
  set output [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $output
  lassign [inst_centre $source_flop] x y
  $latch setLocation [expr {int($x * [$block getDbUnitsPerMicron])}] [expr {int($y * [$block getDbUnitsPerMicron])}]
  $latch setPlacementStatus PLACED
  return $output
}

# Stitch one chain: start element, units in order, end element. Elements
# are port names or {inst pin} pairs. A latch goes in wherever the clock changes.
proc stitch_chain {name start units end} {
  set net [element_net $start]
  set previous_clock ""
  set previous_flop ""
  set latches 0
  foreach unit $units {
    set clock [lindex $unit 2]
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set net [lockup_latch $previous_flop $net "${name}_lockup$latches"]
      incr latches
    }
    foreach inst [lindex $unit 3] {
      drive_element [list $inst SI] $net
      set net [element_net [list $inst QN]]
      set previous_flop $inst
    }
    set previous_clock $clock
  }
  drive_element $end $net
  return $latches
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_scan_flop $inst]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc port_y {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Chains i from port in[i] to port out[i], bands matched to the heights of the input pins
proc stitch_partition {chains in_port out_port synchronizer_pattern column_width} {
  set bands [cut_bands [scan_units [scan_flops] $synchronizer_pattern] $chains]
  set order {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend order [list $chain [port_y "$in_port\[$chain\]"]]
  }
  set index 0
  set lengths {}
  foreach entry [lsort -real -decreasing -index 1 $order] {
    set chain [lindex $entry 0]
    set units [serpentine [lindex $bands $index] $column_width]
    stitch_chain "scan$chain" "$in_port\[$chain\]" $units "$out_port\[$chain\]"
    set length 0
    foreach unit $units {
      incr length [unit_size $unit]
    }
    lappend lengths $length
    incr index
  }
  remove_dead_cells
  puts "scan: $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
}

# Order units so that the domain of the neighbouring partition is next to it
proc domain_order {units near_clock at_end} {
  set near {}
  set other {}
  foreach unit $units {
    if {[lindex $unit 2] eq $near_clock} {
      lappend near $unit
    } else {
      lappend other $unit
    }
  }
  if {$at_end} {
    return [concat [lsort -index 2 $other] $near]
  }
  return [concat $near [lsort -index 2 $other]]
}

# Top chains: in[i], the flops of the west end, each partition's chain i in
# index order, the flops of the east end, out[i]
proc stitch_top {chains in_port out_port partitions near_clock synchronizer_pattern column_width} {
  lassign [die_box] x0 y0 x1 y1
  set middle [expr {($x0 + $x1) / 2}]
  set west {}
  set east {}
  foreach unit [scan_units [scan_flops] $synchronizer_pattern] {
    if {[lindex $unit 0] < $middle} {
      lappend west $unit
    } else {
      lappend east $unit
    }
  }
  set west_bands [cut_bands $west $chains]
  set east_bands [cut_bands $east $chains]

  set in_order {}
  set out_order {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend in_order [list $chain [port_y "$in_port\[$chain\]"]]
    lappend out_order [list $chain [port_y "$out_port\[$chain\]"]]
  }
  set index 0
  foreach entry [lsort -real -decreasing -index 1 $in_order] {
    set west_of([lindex $entry 0]) [lindex $west_bands $index]
    incr index
  }
  set index 0
  foreach entry [lsort -real -decreasing -index 1 $out_order] {
    set east_of([lindex $entry 0]) [lindex $east_bands $index]
    incr index
  }

  set latches 0
  set first [lindex $partitions 0]
  set last [lindex $partitions end]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set bit "\[$chain\]"
    set units [domain_order [serpentine $west_of($chain) $column_width] $near_clock 1]
    incr latches [stitch_chain "scan${chain}_west" "$in_port$bit" $units [list $first "$in_port$bit"]]
    for {set index 1} {$index < [llength $partitions]} {incr index} {
      set from [lindex $partitions [expr {$index - 1}]]
      set to [lindex $partitions $index]
      drive_element [list $to "$in_port$bit"] [element_net [list $from "$out_port$bit"]]
    }
    set units [domain_order [serpentine $east_of($chain) $column_width] $near_clock 0]
    incr latches [stitch_chain "scan${chain}_east" [list $last "$out_port$bit"] $units "$out_port$bit"]
  }
  remove_dead_cells
  puts "scan: $chains chains through [llength $partitions] partitions, [llength $west] west and [llength $east] east units, $latches lockup latches"
}
