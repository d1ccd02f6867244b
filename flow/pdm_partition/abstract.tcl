# Partition abstract and timing model

source [file join [file dirname [info script]] .. lib common.tcl]
set start [stage_clock]
set stage [need_env PNR_ABSTRACT_STAGE]
set corner [need_env PNR_CORNER]

# Time the model without the clock port's driving cell, which the model
# would otherwise count into every arc. The constraints leave it out when
# timing_view is set.
set ::timing_view 1
set routed [expr {$stage ni {floorplan place}}]
if {$routed} {
  set ::clock_tree_built 1
}
read_libraries $corner
read_db [need_file [file join $out_dir $stage.odb]]
read_release_settings
read_constraints

# Routed stages come with their extracted wires, earlier ones are estimated
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef [need_file [file join $out_dir $stage.spef]]
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${design_name}_$corner -cell_name $design_name [file join $out_dir ${design_name}_$corner.lib]
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers [file join $out_dir $design_name.lef]
}
report_time "abstract at $corner" $start
