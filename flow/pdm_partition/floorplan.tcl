# Partition floorplan

source [file join [file dirname [info script]] .. lib common.tcl]
source [file join $flow_dir lib pins.tcl]
source [file join $flow_dir lib scan.tcl]
source [file join $flow_dir pdm_partition setup.tcl]
set start [stage_clock]

read_technology
read_libraries ss
load_netlist

# Size the outline from the cell area after the scan swap
set block [ord::get_db_block]
set standard 0.0
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend memories $inst
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [find_master SDFHx${drive}_ASAP7_75t_$vt]
  }
  set standard [expr {$standard + [$master getWidth] * [$master getHeight] / 1e6}]
}
set memory_area 0.0
foreach inst $memories {
  set master [$inst getMaster]
  set memory_area [expr {$memory_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set area [expr {($standard * $placement_growth + $memory_area) / $target_utilization}]
lassign [partition_outline $area] sites rows
lassign $pinned_outline width height
set core_area [expr {$width * ($height - 2 * $partition_margin)}]
puts [format "floorplan: cells %.1f um2 with scan, memories %.1f um2, placed at about %.1f%% of the pinned outline %.3f x %.3f um" \
  $standard $memory_area [expr {100 * ($standard * $placement_growth + $memory_area) / $core_area}] $width $height]
puts [format "floorplan: the netlist alone would take %.3f x %.3f um at %.0f%%, end regions %.2f um" \
  [expr {$sites * $site_width}] [expr {$rows * $row_height + 2 * $partition_margin}] [expr {100 * $target_utilization}] \
  [end_region $width $height]]
if {[end_region $width $height] < $least_end_region} {
  error "floorplan: the pinned outline leaves end regions under $least_end_region um"
}

initialize_floorplan -site $site -die_area [list 0 0 $width $height] \
  -core_area [list 0 $partition_margin $width [expr {$height - $partition_margin}]]
source [file join $platform_dir openRoad make_tracks.tcl]

# Place the memories back to back at the middle of the south edge. Lane 0 is
# west with its pins facing west, lane 1 east and mirrored, pins facing east.
# They sit on the die edge, below the first row, which place_macro refuses.
set memories [lmap entry [lsort -dictionary -index 0 [lmap inst $memories {list [$inst getName] $inst}]] {lindex $entry 1}]
if {[llength $memories] != [package_constant LANES]} {
  puts "floorplan: warning: [llength $memories] memories, one per lane expected"
}
set memory_width [microns [[find_master $memory_master] getWidth]]
set middle [expr {round($width / 2 / $site_width) * $site_width}]
set dbu [$block getDbUnitsPerMicron]
foreach inst $memories x [list [expr {$middle - $memory_width}] $middle] orient {R0 MY} {
  if {$inst eq ""} {
    continue
  }
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] 0
  $inst setPlacementStatus FIRM
  puts "floorplan: [$inst getName] at [inst_centre $inst] $orient"
}

# Cut the rows around the memories and place taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $memory_halo_pin_side -halo_width_y $memory_halo_north

source [file join $flow_dir pdm_partition pdn.tcl]

# Pair the west and east ports that meet across a channel
set pairs {}
set spread {}
foreach {west_prefix east_prefix} $pin_pair_prefixes {
  if {$west_prefix eq "-"} {
    lappend pairs [list "" $east_prefix]
    continue
  }
  set names [ports_matching "${west_prefix}*"]
  if {$west_prefix eq $interleaved_prefix} {
    set names [interleave_bits $names $symbol_width]
  }
  foreach name $names {
    set partner [string replace $name 0 [expr {[string length $west_prefix] - 1}] $east_prefix]
    if {[$block findBTerm $partner] eq "NULL"} {
      error "floorplan: $name has no partner $partner"
    }
    if {$west_prefix eq $spread_prefix} {
      lappend spread [list $name $partner]
    } else {
      lappend pairs [list $name $partner]
    }
  }
}

# Insert the spread pairs evenly, each after the last slot of a bus bit so
# that no bit's slots are parted
set total [expr {[llength $pairs] + [llength $spread]}]
set index 0
foreach pair $spread {
  set at [expr {int(($index + 0.5) * $total / [llength $spread])}]
  while {$at < [llength $pairs] && [regexp {\[(\d+)\]$} [lindex $pairs [expr {$at - 1}] 0] -> bit]
         && [string match "${interleaved_prefix}*" [lindex $pairs [expr {$at - 1}] 0]]
         && $bit / $symbol_width != [package_constant SLOTS] - 1} {
    incr at
  }
  set pairs [linsert $pairs $at $pair]
  incr index
}

# Spread the pairs over the west and east edges, clear of the M6 straps
place_pin_pairs $pairs $pin_corner_keepout [expr {$height - $pin_corner_keepout}] \
  $edge_pin_layers [dict create M6 [grid_bands M6 y 0.1]] $pin_length

# Put the clock at the middle of the north edge between the other north ports
set north {}
foreach pattern $north_ports {
  lappend north {*}[ports_matching $pattern]
}
set half [expr {[llength $north] / 2}]
set north [linsert $north $half $clock_port]
set stretch [expr {[llength $north] * $north_pin_spacing / 2}]
spread_pins $north north [expr {$middle - $stretch}] [expr {$middle + $stretch}] \
  [list $north_pin_layer] [dict create $north_pin_layer [grid_bands $north_pin_layer x 0.1]] $pin_length
check_pins_placed

# Stop if supply metal reaches into the west or east pin bands
set intruders [pin_band_supply_shapes 0.1]
if {[llength $intruders] > 0} {
  error "floorplan: [llength $intruders] supply shapes in the west and east pin bands"
}

scan_swap

report_stage floorplan 0
save_stage floorplan
report_time floorplan $start
