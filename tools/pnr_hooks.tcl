# Layout tool hooks

# Repair hold to a margin. Without padding, ends that already meet the
# margin get no buffers, which the tool otherwise adds up to about 30 ps
# beyond it.
proc repair_hold {margin padding} {
  set options [list -hold -hold_margin $margin]
  if {!$padding} {
    lappend options -hold_missed_only
  }
  repair_timing {*}$options
}

# Repair setup and hold on extracted wires, then route and extract again,
# in up to three rounds that are undone where they lose
proc repair_extracted_timing {setup_margin hold_margin padding rules} {
  set hold_options {}
  if {!$padding} {
    lappend hold_options -hold_missed_only
  }
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -hold_args $hold_options -extract_args [list -ext_model_file $rules]
}

# Count opens, dead ends and rings in the routed wiring
proc check_routed_wiring {} {
  return [check_wiring]
}

# Build clock trees from the approved buffers within a skew and slew bound,
# with no copies of the clock gates; further options are OpenROAD's own
proc build_clock_tree {buffers skew slew args} {
  clock_tree_synthesis -buf_list $buffers -max_skew $skew -max_slew $slew -no_gate_clones {*}$args
}

# Check the routes against the router's rules, violations into a report
proc check_routes {report} {
  detailed_route -check_only -output_drc $report -verbose 0
}
