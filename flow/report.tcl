source [file join [file dirname [file normalize [info script]]] settings.tcl]
set skip_liberty 1
source [file join $flow_dir platform.tcl]
source [file join $flow_dir corners.tcl]
source [file join $flow_dir timing.tcl]
read_corners $repair_corners
set_thread_count $threads
file mkdir $report_dir

set mode $::env(MODE)
read_db [file join $build_dir 6_final.odb]
set ::clock_tree_built 1
read_spef [file join $build_dir 6_final.spef]
read_constraints $::env(SDC)

report_corners final.$mode $repair_corners
write_timing_report [file join $report_dir 6_final_timing_$mode.rpt] $repair_corners
report_check_types -max_slew -max_capacitance -max_fanout
report_clock_skew
write_sdc [file join $build_dir 6_final_$mode.sdc]
