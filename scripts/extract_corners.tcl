# Extraction at each timing corner

source [file join [file dirname [info script]] .. flow lib common.tcl]
source [file join $flow_dir lib stages.tcl]
set start [clock milliseconds]
set odb [need_file [need_env HANDOFF_ODB]]
set corners [need_env HANDOFF_CORNERS]
set rules [file join $platform_dir rcx_patterns.rules]

# Match each corner with a model of the rules. The platform's rules hold a
# single model, so every corner takes it, as in the sign-off extraction.
set file [open [need_file $rules]]
set models [regexp -all -inline -line {^DensityModel\s+(\d+)} [read $file]]
close $file
set model_count [expr {[llength $models] / 2}]
if {$model_count == 0} {
  error "extract: no model in $rules"
}
set choice [dict create]
foreach corner $corners {
  if {[info exists ::env(HANDOFF_RC_MODEL_$corner)]} {
    dict set choice $corner $::env(HANDOFF_RC_MODEL_$corner)
  } elseif {$model_count == 1} {
    dict set choice $corner 0
  } else {
    error "extract: $rules holds $model_count models; name the one for $corner in HANDOFF_RC_MODEL_$corner"
  }
}

read_db $odb
set_cut_resistances

# Extract and write one SPEF for each corner
foreach corner $corners {
  set model [dict get $choice $corner]
  define_process_corner -ext_model_index $model $corner
  extract_parasitics -ext_model_file $rules
  set spef [file join $out_dir ${design_name}_$corner.spef]
  write_spef $spef
  puts "extract: $design_name at $corner, model $model of $model_count, in $spef"
}
puts [format "extract: done after %.0f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
