# Extraction at each timing corner, in OpenROAD
#
# The hand-off wires come from the same extractor, rules and via resistances
# as the wires of the sign-off runs: OpenROAD's extract_parasitics on the
# final DEF read with the technology and the cells' LEF. The layout tool's own
# extraction, which the flow uses during closure, reads the same rules in an
# engine of its own and differs from it (doc/integration.rst, "Extraction").
# OpenROAD can't read the layout tool's database, so the layout comes as DEF.

source [file join [file dirname [info script]] .. flow lib common.tcl]
source [file join $flow_dir lib stages.tcl]
set start [clock milliseconds]
set def [need_file [need_env EXTRACT_DEF]]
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

read_technology
read_def $def
set block [ord::get_db_block]
if {[$block getName] ne $design_name} {
  error "extract: $def holds [$block getName], not $design_name"
}
set_cut_resistances

# Extract once for each model that a corner takes, and write one SPEF a corner
set done {}
foreach corner $corners {
  set model [dict get $choice $corner]
  if {![dict exists $done $model]} {
    define_process_corner -ext_model_index $model $corner
    extract_parasitics -ext_model_file $rules
    dict set done $model $corner
  }
  set spef [file join $out_dir ${design_name}_$corner.spef]
  write_spef $spef
  puts "extract: $design_name at $corner, model $model of $model_count, in $spef"
}
puts [format "extract: done after %.0f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
