# Top power grid

# Join every supply pin, the partitions' included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M7, M8 and M9. M8 and M9 carry power alone.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M7 {*}[options $m7_strap]
add_pdn_stripe -grid core -layer M8 {*}[options $m8_strap]
add_pdn_stripe -grid core -layer M9 {*}[options $m9_strap]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Join the partitions' M6 supply pins from the M7 straps above them. The
# default cut pitch breaks the V6 spacing rule.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells $partition_master
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Write the bumps as source points on the M9 straps under each pad, for the
# sign-off drop analysis
set sources [dict create VDD {} VSS {}]
lassign [die_box] x0 y0 x1 y1
set columns [expr {int(floor(($x1 - $x0 - 2 * $bump_edge) / $bump_pitch)) + 1}]
set rows [expr {int(floor(($y1 - $y0 - 2 * $bump_edge) / $bump_pitch)) + 1}]
set x_start [expr {($x1 - $x0 - ($columns - 1) * $bump_pitch) / 2}]
set y_start [expr {($y1 - $y0 - ($rows - 1) * $bump_pitch) / 2}]
set half [expr {$bump_size / 2}]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set x [expr {$x_start + $column * $bump_pitch}]
    set y [expr {$y_start + $row * $bump_pitch}]
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
          continue
        }
        set middle [microns [expr {([$wire xMin] + [$wire xMax]) / 2}]]
        if {abs($middle - $x) <= $half} {
          foreach offset [list [expr {-$half / 2}] 0 [expr {$half / 2}]] {
            dict lappend sources $net [format {["M9", %.3f, %.3f]} $middle [expr {$y + $offset}]]
          }
        }
      }
    }
  }
}
set file [open [file join $out_dir bumps.toml] w]
puts $file "# Bumps of $design_name, [expr {$columns * $rows}] pads of $bump_size um at $bump_pitch um"
puts $file {[power.sources]}
foreach net {VDD VSS} {
  puts $file "$net = \[\n  [join [dict get $sources $net] ",\n  "],\n\]"
}
close $file
puts "pdn: [expr {$columns * $rows}] bumps, [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS source points"
