# Row of partitions

set partition_count [package_constant PARTS]
set site_width 0.054
set row_height 0.27

# Strips of the top around the row, in microns
set south_strip 1.08
set north_margin 6.48
set channel_width 5.4
set least_end_region 25.0
set die_aspect 4.0

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Width of each end region once six partitions of a given outline sit in a
# die of the fixed aspect
proc end_region {width height} {
  set die_height [expr {$height + $::south_strip + $::north_margin}]
  set die_width [expr {$::die_aspect * $die_height}]
  return [expr {($die_width - $::partition_count * $width - ($::partition_count - 1) * $::channel_width) / 2.0}]
}

# One row height stays free at the south and north edges of a partition,
# so that its outer rails lie inside the outline.
set partition_margin $row_height

# Least partition outline in sites and rows that holds an area and leaves
# both end regions at least as wide as their pins need
proc partition_outline {area} {
  set rows [expr {int(ceil(sqrt($area) / $::row_height))}]
  while {1} {
    set height [expr {$rows * $::row_height}]
    set sites [expr {int(ceil($area / $height / $::site_width - 1e-9))}]
    set width [expr {$sites * $::site_width}]
    if {[end_region $width [expr {$height + 2 * $::partition_margin}]] >= $::least_end_region} {
      return [list $sites $rows]
    }
    incr rows
  }
}
