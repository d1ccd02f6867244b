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
