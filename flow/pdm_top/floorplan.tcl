# Top floorplan

source [file join [file dirname [info script]] .. lib common.tcl]
source [file join $flow_dir lib pins.tcl]
source [file join $flow_dir lib scan.tcl]
source [file join $flow_dir pdm_top setup.tcl]
set start [stage_clock]

read_technology
read_libraries ss
load_netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the partitions in index order
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    if {![regexp {_(\d+)$} [$inst getName] -> index]} {
      error "floorplan: partition [$inst getName] has no index"
    }
    lappend partitions [list $index $inst]
  }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
if {[llength $partitions] != $partition_count} {
  error "floorplan: [llength $partitions] partitions, $partition_count expected"
}

# Derive the die from the partition outline: exactly 4:1, end regions take the rest
set master [[lindex $partitions 0] getMaster]
set partition_width [microns [$master getWidth]]
set partition_height [microns [$master getHeight]]
set die_height [expr {$partition_height + $south_strip + $north_margin}]
set die_width [expr {$die_aspect * $die_height}]
set end_width [end_region $partition_width $partition_height]
if {$end_width < $least_end_region} {
  error "floorplan: end regions of $end_width um, at least $least_end_region needed"
}
puts [format "floorplan: die %.3f x %.3f um, partitions %.3f x %.3f um, channels %.2f um, end regions %.3f um" \
  $die_width $die_height $partition_width $partition_height $channel_width $end_width]
if {abs($die_width - [lindex $die_outline 0]) > 0.0005 || abs($die_height - [lindex $die_outline 1]) > 0.0005} {
  error "floorplan: the partition outline gives a die of $die_width x $die_height um, not the pinned [join $die_outline { x }] um"
}

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $top_margin $die_width [expr {$die_height - $top_margin}]]
source [file join $platform_dir openRoad make_tracks.tcl]

# Shift the M4 and M6 tracks so that they run on the partitions' own, and
# the channel wires meet the partition pins on track.
foreach layer_name {M4 M6} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set local [microns [lindex [$grid getGridY] 0]]
  set pitch [microns [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]]
  set x_offset [microns [lindex [$grid getGridX] 0]]
  set x_pitch [microns [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]]
  set offset [expr {fmod($south_strip + $local, $pitch)}]
  odb::dbTrackGrid_destroy $grid
  make_tracks $layer_name -x_offset $x_offset -x_pitch $x_pitch -y_offset $offset -y_pitch $pitch
}

# Place the partitions west to east in index order, channels between them
set index 0
foreach inst $partitions {
  set x [expr {$end_width + $index * ($partition_width + $channel_width)}]
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($south_strip * $dbu)}]
  $inst setPlacementStatus FIRM
  puts "floorplan: [$inst getName] at x [format %.3f $x] um"
  incr index
}

# Put the partitions' north pins on the top's M5 tracks, where the router
# finds access to them
align_blocks_to_tracks M5

# Keep the top's rows to the end regions and the north margin. The
# channels carry straight wires only, and the south strip is pin clearance.
set row_top [expr {$south_strip + $partition_height + $partition_halo}]
set west_end [expr {$end_width - $partition_halo}]
set east_start [expr {$die_width - $end_width + $partition_halo}]
set site_master [[lindex [$block getRows] 0] getSite]
set site_width_dbu [$site_master getWidth]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box yMin]] >= $row_top} {
    continue
  }
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set west_sites [expr {int(floor($west_end * $dbu / $site_width_dbu))}]
  set east_x [expr {int(ceil($east_start * $dbu / $site_width_dbu)) * $site_width_dbu}]
  set east_sites [expr {int(floor(($die_width * $dbu - $east_x) / $site_width_dbu))}]
  odb::dbRow_create $block ${name}_west $site_master 0 $y $orient HORIZONTAL $west_sites $site_width_dbu
  odb::dbRow_create $block ${name}_east $site_master $east_x $y $orient HORIZONTAL $east_sites $site_width_dbu
}
odb::dbBlockage_create $block [expr {round($end_width * $dbu)}] 0 \
  [expr {round(($die_width - $end_width) * $dbu)}] [expr {round($row_top * $dbu)}]
puts "floorplan: rows beside the partitions cut below [format %.3f $row_top] um"

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

source [file join $flow_dir pdm_top pdn.tcl]

# West edge: the core_clk trunk's ports in the north margin, the register
# port, its clock and reset and the scan inputs below
set margin_low [expr {$south_strip + $partition_height + $pin_corner_keepout}]
set west_bands [dict create M4 [grid_bands M4 y 0.1] M6 [grid_bands M6 y 0.1]]
set names {}
foreach pattern $west_margin_ports {
  lappend names {*}[ports_matching $pattern]
}
spread_pins $names west $margin_low [expr {$die_height - $pin_corner_keepout}] $edge_pin_layers $west_bands $pin_length
set names {}
foreach pattern $west_ports {
  lappend names {*}[ports_matching $pattern]
}
spread_pins $names west $pin_corner_keepout [expr {$margin_low - $pin_corner_keepout}] $edge_pin_layers $west_bands $pin_length

# East edge: the scan outputs
set names {}
foreach pattern $east_ports {
  lappend names {*}[ports_matching $pattern]
}
spread_pins $names east $pin_corner_keepout [expr {$die_height - $pin_corner_keepout}] $edge_pin_layers $west_bands $pin_length

# Channelizer on the south edge of the west end region, demapper on the
# north edge of the east end region, clear of the M7 straps and their vias
set strap_bands [grid_bands M7 x 0.15]
set vertical_bands [dict create M3 $strap_bands M5 $strap_bands M7 $strap_bands]
foreach {patterns edge low high} [list \
    $south_west_ports south $pin_corner_keepout [expr {$end_width - $pin_corner_keepout}] \
    $north_east_ports north [expr {$die_width - $end_width + $pin_corner_keepout}] [expr {$die_width - $pin_corner_keepout}]] {
  set names {}
  foreach pattern $patterns {
    set group [ports_matching $pattern]
    if {[regsub {\*$} $pattern ""] in $interleaved_ports} {
      set group [interleave_bits $group $symbol_width]
    }
    lappend names {*}$group
  }
  spread_pins $names $edge $low $high $south_north_pin_layers $vertical_bands $pin_length
}
check_pins_placed

scan_swap

report_stage floorplan 0
save_stage floorplan
report_time floorplan $start
