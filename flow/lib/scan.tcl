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

# Restitching by clock leaf

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_bit_of {name port} {
  return [string equal -length [string length "$port\["] $name "$port\["]
}

# The one chain element that a net feeds through buffers and inverters: a
# flop's SI, a latch's D, a block's scan input or a scan output port
proc next_scan_element {start in_port out_port} {
  set found {}
  set seen [dict create]
  set nets [list $start]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [is_bit_of [$bterm getName] $out_port]} {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_repeater $inst] && $pin eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {([is_scan_flop $inst] && $pin eq "SI")
                || ([string match DLL* [[$inst getMaster] getName]] && $pin eq "D")
                || ([[$inst getMaster] isBlock] && [is_bit_of $pin $in_port])} {
        lappend found [list $inst $pin]
      }
    }
  }
  if {[llength $found] != 1} {
    error "scan: net [$start getName] leads to [llength $found] chain elements"
  }
  return [lindex $found 0]
}

# Segments of chain i between its fixed ends, the ports and the blocks' scan
# pins. Each segment is {start end items}, items being the flops and lockup
# latches in chain order.
proc chain_segments {chain in_port out_port} {
  set block [ord::get_db_block]
  set start "$in_port\[$chain\]"
  set net [port_net $start]
  set items {}
  set segments {}
  set limit [llength [$block getInsts]]
  for {set step 0} {$step < $limit} {incr step} {
    set element [next_scan_element $net $in_port $out_port]
    if {[llength $element] == 1} {
      if {$element ne "$out_port\[$chain\]"} {
        error "scan: chain $chain ends on $element"
      }
      lappend segments [list $start $element $items]
      return $segments
    }
    lassign $element inst pin
    if {[[$inst getMaster] isBlock]} {
      lappend segments [list $start $element $items]
      set start [list $inst [string map [list $in_port $out_port] $pin]]
      set net [[$inst findITerm [lindex $start 1]] getNet]
      set items {}
    } else {
      lappend items $inst
      set net [[$inst findITerm [expr {$pin eq "SI" ? "QN" : "Q"}]] getNet]
    }
    if {$net eq "NULL"} {
      error "scan: chain $chain stops at [$inst getName]"
    }
  }
  error "scan: chain $chain does not end"
}

# Segments of every chain, one list for each pair of scan ports
proc trace_chains {in_port out_port} {
  set block [ord::get_db_block]
  set chains {}
  for {set chain 0} {[$block findBTerm "$in_port\[$chain\]"] ne "NULL"} {incr chain} {
    lappend chains [chain_segments $chain $in_port $out_port]
  }
  return $chains
}

# Centre of a chain end in microns: a port or {inst pin}
proc element_xy {element} {
  if {[llength $element] == 1} {
    set box [[lindex [[[ord::get_db_block] findBTerm $element] getBPins] 0] getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  lassign $element inst pin
  lassign [[$inst findITerm $pin] getAvgXY] found x y
  return [list [microns $x] [microns $y]]
}

# Links of a segment from flop to flop, those whose flops hang on different
# clock leaves, and the length of every link end to end
proc segment_figures {segment} {
  lassign $segment start end items
  set links 0
  set crossings 0
  set length 0.0
  set previous_leaf ""
  lassign [element_xy $start] x0 y0
  foreach inst $items {
    lassign [inst_centre $inst] x y
    set length [expr {$length + abs($x - $x0) + abs($y - $y0)}]
    lassign [list $x $y] x0 y0
    if {![is_scan_flop $inst]} {
      continue
    }
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous_leaf ne ""} {
      incr links
      if {$leaf ne $previous_leaf} {
        incr crossings
      }
    }
    set previous_leaf $leaf
  }
  lassign [element_xy $end] x y
  set length [expr {$length + abs($x - $x0) + abs($y - $y0)}]
  return [list $links $crossings $length]
}

# Clock gate above a clock net, or an empty string for an ungated one
proc clock_gate_above {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_clock_gate $inst]} {
      return [$inst getName]
    }
    if {![is_repeater $inst]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Pin that an end element is fed through, going up past buffers that feed
# nothing else, such as the port buffers
proc segment_sink {element} {
  set block [ord::get_db_block]
  if {[llength $element] == 1} {
    set sink [$block findBTerm $element]
  } else {
    lassign $element inst pin
    set sink [$inst findITerm $pin]
  }
  while {1} {
    set net [$sink getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] + [llength [$net getITerms]] != 2} {
      return $sink
    }
    set driver [driver_iterm $net]
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return $sink
    }
    set sink [[$driver getInst] findITerm A]
  }
}

# Units of a segment in chain order. Synchronizer flops stay together in
# the order that the first stitching gave them.
proc segment_units {items synchronizer_pattern} {
  set units {}
  set group ""
  foreach inst $items {
    if {![is_scan_flop $inst]} {
      continue
    }
    set name [$inst getName]
    set this ""
    if {[string match $synchronizer_pattern $name]} {
      set this [regsub {\.[^.]*$} $name ""]
    }
    if {$this ne "" && $this eq $group} {
      lset units end 3 [concat [lindex $units end 3] [list $inst]]
      continue
    }
    set group $this
    lassign [inst_centre $inst] x y
    lappend units [list $x $y [clock_source [$inst findITerm CLK]] [list $inst]]
  }
  return $units
}

# Units of one leaf in columns, up and down in turn, from either side and
# starting either way
proc leaf_path {units column_width flip_x flip_y} {
  set keyed {}
  foreach unit $units {
    set x [expr {$flip_x ? -[lindex $unit 0] : [lindex $unit 0]}]
    set y [expr {$flip_y ? -[lindex $unit 1] : [lindex $unit 1]}]
    set column [expr {int(floor($x / $column_width))}]
    if {$column % 2} {
      set y [expr {-$y}]
    }
    lappend keyed [list $column $y $unit]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

proc path_length {x y units x1 y1} {
  set length 0.0
  foreach unit $units {
    lassign $unit ux uy
    set length [expr {$length + abs($ux - $x) + abs($uy - $y)}]
    lassign [list $ux $uy] x y
  }
  return [expr {$length + abs($x1 - $x) + abs($y1 - $y)}]
}

# New order of a segment's units: clock domains in their first order, and
# in each the units of one clock leaf together. Leaves follow their distance
# along the segment, where a gated leaf counts as lying a lead nearer than
# it does, so that a link rather goes from a gated flop, whose clock comes
# late, to an ungated one. Each leaf is walked in the way that joins its
# neighbours best.
proc leaf_order {units start end column_width gated_lead} {
  lassign [element_xy $start] x0 y0
  lassign [element_xy $end] x1 y1
  set dx [expr {$x1 - $x0}]
  set dy [expr {$y1 - $y0}]
  set span [expr {max(1e-3, hypot($dx, $dy))}]

  set domains {}
  set leaves [dict create]
  foreach unit $units {
    set domain [lindex $unit 2]
    if {$domain ni $domains} {
      lappend domains $domain
    }
    dict lappend leaves [list $domain [[[lindex $unit 3 0] findITerm CLK] getNet]] $unit
  }

  # Sort the leaves
  set groups {}
  foreach domain $domains {
    set keyed {}
    dict for {key members} $leaves {
      lassign $key leaf_domain leaf
      if {$leaf_domain ne $domain} {
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      foreach unit $members {
        set sum_x [expr {$sum_x + [lindex $unit 0]}]
        set sum_y [expr {$sum_y + [lindex $unit 1]}]
      }
      set count [llength $members]
      set centre [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      set along [expr {(([lindex $centre 0] - $x0) * $dx + ([lindex $centre 1] - $y0) * $dy) / $span}]
      if {[clock_gate_above $leaf] eq ""} {
        set along [expr {$along + $gated_lead}]
      }
      lappend keyed [list $along $centre $members]
    }
    lappend groups {*}[lsort -real -index 0 $keyed]
  }

  # Walk each leaf from the end of the one before towards the next
  set ordered {}
  set x $x0
  set y $y0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    set members [lindex $groups $index 2]
    if {$index + 1 < [llength $groups]} {
      lassign [lindex $groups [expr {$index + 1}] 1] next_x next_y
    } else {
      lassign [list $x1 $y1] next_x next_y
    }
    set best {}
    set shortest 1e18
    foreach flip_x {0 1} {
      foreach flip_y {0 1} {
        set path [leaf_path $members $column_width $flip_x $flip_y]
        set length [path_length $x $y $path $next_x $next_y]
        if {$length < $shortest} {
          set shortest $length
          set best $path
        }
      }
    }
    lappend ordered {*}$best
    lassign [lindex $best end] x y
  }
  return $ordered
}

# Rewire one segment's SI pins in a new order of units, moving its lockup
# latches to wherever the clock domain changes
proc relink_segment {name segment units} {
  set block [ord::get_db_block]
  lassign $segment start end items
  set net [[[lindex $items 0] findITerm SI] getNet]
  set sink [segment_sink $end]
  set latches {}
  foreach inst $items {
    if {![is_scan_flop $inst]} {
      lappend latches $inst
    }
  }

  set previous_clock ""
  set previous_flop ""
  set used 0
  foreach unit $units {
    set clock [lindex $unit 2]
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      if {$used < [llength $latches]} {
        set latch [lindex $latches $used]
        foreach pin {D CLK} source [list $net [[$previous_flop findITerm CLK] getNet]] {
          set iterm [$latch findITerm $pin]
          $iterm disconnect
          $iterm connect $source
        }
        lassign [inst_centre $previous_flop] x y
        set dbu [$block getDbUnitsPerMicron]
        $latch setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
        $latch setPlacementStatus PLACED
        set net [[$latch findITerm Q] getNet]
      } else {
        set net [lockup_latch $previous_flop $net "${name}_lockup$used"]
      }
      incr used
    }
    foreach inst [lindex $unit 3] {
      set iterm [$inst findITerm SI]
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
      set net [[$inst findITerm QN] getNet]
      set previous_flop $inst
    }
    set previous_clock $clock
  }

  if {[$sink getNet] ne $net} {
    if {[llength $end] == 1 && $sink eq [$block findBTerm $end]} {
      drive_element $end $net
    } else {
      $sink disconnect
      $sink connect $net
    }
  }

  # Remove latches that no change of domain needs any more
  foreach latch [lrange $latches $used end] {
    set output [[$latch findITerm Q] getNet]
    foreach iterm [signal_iterms $latch] {
      $iterm disconnect
    }
    if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
    odb::dbInst_destroy $latch
  }
}

proc chain_figures {chains} {
  set links 0
  set crossings 0
  set length 0.0
  foreach segments $chains {
    foreach segment $segments {
      lassign [segment_figures $segment] segment_links segment_crossings segment_length
      incr links $segment_links
      incr crossings $segment_crossings
      set length [expr {$length + $segment_length}]
    }
  }
  return [list $links $crossings $length]
}

# Names of the flops on a set of chains, each once
proc chain_flops {chains} {
  set flops [dict create]
  foreach segments $chains {
    foreach segment $segments {
      foreach inst [lindex $segment 2] {
        if {![is_scan_flop $inst]} {
          continue
        }
        if {[dict exists $flops [$inst getName]]} {
          error "scan: [$inst getName] is on the chains twice"
        }
        dict set flops [$inst getName] 1
      }
    }
  }
  return [lsort [dict keys $flops]]
}

# Stitch every chain again once the clock tree stands, so that links stay
# inside one clock leaf where they can. Each chain keeps its ports, its
# flops and its segments between blocks. The lead, in microns, lets a gated
# leaf go ahead of ungated ones nearby. Leads of a leaf's width or more make
# links of 50 um and longer from flops on timed paths, which setup repair
# then pays for.
proc restitch_by_leaf {in_port out_port synchronizer_pattern column_width {gated_lead 5.0}} {
  set chains [trace_chains $in_port $out_port]
  set flops [llength [chain_flops $chains]]
  set members [lmap segments $chains {chain_flops [list $segments]}]
  lassign [chain_figures $chains] links crossings_before length_before

  # Relink each segment that holds flops
  set chain 0
  foreach segments $chains {
    set index 0
    foreach segment $segments {
      lassign $segment start end items
      set units [segment_units $items $synchronizer_pattern]
      if {[llength $units] > 0} {
        relink_segment "scan${chain}_restitch$index" $segment [leaf_order $units $start $end $column_width $gated_lead]
      }
      incr index
    }
    incr chain
  }
  remove_dead_cells

  # Trace the chains again
  set chains [trace_chains $in_port $out_port]
  chain_flops $chains
  if {[lmap segments $chains {chain_flops [list $segments]}] ne $members} {
    error "scan: a chain holds other flops after restitching"
  }
  lassign [chain_figures $chains] links crossings_after length_after
  puts [format "scan: %d chains of %d flops restitched by clock leaf, %d of %d links across leaves before and %d after, %.0f um of links before and %.0f um after" \
    [llength $chains] $flops $crossings_before $links $crossings_after $length_before $length_after]
}
