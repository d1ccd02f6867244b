# Partition abstract and timing model

source [file join [file dirname [info script]] .. lib common.tcl]
set start [stage_clock]
set stage [need_env PNR_ABSTRACT_STAGE]
set corner [need_env PNR_CORNER]

read_libraries $corner
read_db [need_file [file join $out_dir $stage.odb]]

# Time the model from the constraints without their driving cells. The
# model would otherwise count the clock port's driver into every arc.
set constraints [open [need_file [need_env PNR_SDC]]]
set model_sdc [file join $out_dir model.sdc]
set copy [open $model_sdc w]
foreach line [split [read $constraints] \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $copy $line
  }
}
close $copy
close $constraints
read_sdc $model_sdc
source [file join $platform_dir setRC.tcl]
estimate_parasitics -placement

write_timing_model -library_name ${design_name}_$corner -cell_name $design_name [file join $out_dir ${design_name}_$corner.lib]
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers [file join $out_dir $design_name.lef]
}
report_time "abstract at $corner" $start
