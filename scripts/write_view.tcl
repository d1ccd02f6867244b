# Hand-off timing view of one level in one mode at one corner
#
# One session a mode and corner: with several corners loaded, the fast view
# would take the slow corner's delays. The view is timed on the final layout
# with the hand-off wires and the mode's constraints, without the clock pin's
# driving cell, which the model would otherwise count into every arc
# (timing_view, read by the constraints). A top's partitions are read as
# their hand-off views of the same mode and corner (PNR_PARTITION_LIB).

source [file join [file dirname [info script]] .. flow lib common.tcl]
set start [clock milliseconds]
set corner [need_env VIEW_CORNER]
set mode [need_env VIEW_MODE]
set odb [need_file [need_env VIEW_ODB]]
set spef [need_file [need_env VIEW_SPEF]]
set lib [need_env VIEW_LIB]

set ::timing_view 1
set ::clock_tree_built 1
read_libraries $corner
read_db $odb
read_spef $spef
read_constraints
set_propagated_clock [all_clocks]
read_spef $spef

set name ${design_name}_${mode}_$corner
write_timing_model -library_name $name -cell_name $design_name $lib.new
file rename -force $lib.new $lib
puts [format "view: %s in %s after %.0f s" $name $lib [expr {([clock milliseconds] - $start) / 1000.0}]]
