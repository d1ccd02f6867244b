# Wire values fitted to the sign-off extraction

# Give each routing layer of a dict its resistance and capacitance per um
# for the estimates, as {resistance capacitance} in kohm and fF. The clock's
# wire values are copies that set_wire_rc -layer made of one layer's values,
# so with a clock layer given they are taken from that layer again.
proc set_signoff_layer_rc {values {clock_layer ""}} {
  if {[dict size $values] == 0} {
    puts "flow: no fitted wire values, the platform's stand"
    return
  }

  # Check every entry before any is set
  set tech [ord::get_db_tech]
  dict for {layer rc} $values {
    set found [$tech findLayer $layer]
    if {$found eq "NULL" || $found eq "" || [$found getType] ne "ROUTING"} {
      error "flow: wire values name $layer, which is no routing layer"
    }
    if {[llength $rc] != 2} {
      error "flow: wire values of $layer are '$rc', not a resistance and a capacitance"
    }
    foreach value $rc {
      if {![string is double -strict $value] || $value < 0} {
        error "flow: wire values of $layer are '$rc', not two numbers of 0 or more"
      }
    }
  }

  dict for {layer rc} $values {
    lassign $rc resistance capacitance
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  if {$clock_layer ne ""} {
    set_wire_rc -clock -layer $clock_layer
  }
  puts "flow: [join [dict keys $values] {, }] take the wire values fitted to the sign-off extraction"
}

# Write the global routes' estimate and the nets of the worst paths, which
# the final layout's sign-off extraction is compared with
proc write_estimate_sample {stage {count 20}} {
  set base [file join $::out_dir $stage]
  estimate_parasitics -global_routing -spef_file $base.estimate
  set nets {}
  foreach {delay scene} {max ss min ss min ff} {
    set ends [find_timing_paths -path_delay $delay -scenes $scene -group_path_count $count \
      -endpoint_path_count 1 -sort_by_slack]
    foreach end [lrange $ends 0 [expr {$count - 1}]] {
      foreach point [get_property $end points] {
        foreach net [get_nets -quiet -of_objects [get_property $point pin]] {
          lappend nets [get_full_name $net]
        }
      }
    }
  }
  set nets [lsort -unique $nets]
  set file [open $base.sample_nets.txt w]
  puts $file [join $nets \n]
  close $file
  puts "flow: $stage estimate in [glob -nocomplain $base.estimate_*], [llength $nets] nets of the worst paths"
}
