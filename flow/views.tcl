source [file join [file dirname [file normalize [info script]]] settings.tcl]
set skip_liberty 1
source [file join $flow_dir platform.tcl]
source [file join $flow_dir corners.tcl]
source [file join $flow_dir timing.tcl]

# One corner a session: with several loaded, the fast view takes the slow
# clock-to-output and hides hold at the top.
set corner $::env(CORNER)
read_corners [list $corner]
read_db [file join $build_dir 6_final.odb]
read_spef [file join $build_dir 6_final.spef]
read_constraints $::env(VIEW_SDC)

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEW)
puts "views: $corner model of $design in $::env(VIEW)"
