# Partition power grid

# Join every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6, pins on M6 for the top
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
# Centre the M5 strap pairs between the west and east edges, so that the
# last pair and its via stacks keep clear of the pin bands at any width
set pair_width [expr {2 * [dict get $m5_strap width] + [dict get $m5_strap spacing]}]
set strap_pitch [dict get $m5_strap pitch]
set free [expr {$width - 2 * $strap_edge_clearance - $pair_width}]
set m5_offset [expr {$strap_edge_clearance + fmod($free, $strap_pitch) / 2}]
set m5_offset [expr {round($m5_offset / 0.012) * 0.012}]
puts [format "pdn: M5 strap pairs from %.3f um, the last ending %.3f um from the east edge" $m5_offset \
  [expr {$width - $m5_offset - floor($free / $strap_pitch) * $strap_pitch - $pair_width}]]
add_pdn_stripe -grid core -layer M5 {*}[options $m5_strap] -offset $m5_offset
add_pdn_stripe -grid core -layer M6 {*}[options $m6_strap]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cross the memories' M4 supply bars with closer M5 straps
define_pdn_grid -name memory -voltage_domains CORE -macro -cells $memory_master \
  -halo $memory_grid_halo
add_pdn_stripe -grid memory -layer M5 {*}[options $memory_m5_strap]
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}

pdngen

# The grid builder also pins rails and straps that touch the outline. Keep
# the M6 pins alone, so that the top feeds the partition on M6 only.
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set kept {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  foreach shape $kept {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin {*}$shape
    $bpin setPlacementStatus FIRM
  }
  puts "pdn: $name pinned on [llength $kept] M6 shapes"
}

check_power_grid -net VDD
check_power_grid -net VSS
