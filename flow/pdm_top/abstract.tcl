# Top abstract and timing model, for the chip's integration

source [file join [file dirname [info script]] .. lib common.tcl]
set start [stage_clock]
set corner [need_env PNR_CORNER]

# Time the model without the clock ports' driving cells, which the model
# would otherwise count into every arc. The constraints leave them out when
# timing_view is set. One corner is loaded in each session, since a model
# written with several loaded takes the slow corner's clock-to-output.
set ::timing_view 1
set ::clock_tree_built 1
read_libraries $corner
read_db [need_file [file join $out_dir final.odb]]
read_release_settings
read_constraints
set_propagated_clock [all_clocks]
read_spef [need_file [file join $out_dir final.spef]]

write_timing_model -library_name ${design_name}_$corner -cell_name $design_name [file join $out_dir ${design_name}_$corner.lib]
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers [file join $out_dir $design_name.lef]
}
report_time "abstract at $corner" $start
