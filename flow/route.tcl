source [file join [file dirname [file normalize [info script]]] settings.tcl]
set skip_liberty 1
source [file join $flow_dir platform.tcl]
source [file join $flow_dir corners.tcl]
source [file join $flow_dir timing.tcl]
read_corners $repair_corners
set_thread_count $threads
file mkdir $report_dir

read_db [file join $build_dir 4_cts.odb]
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $repair_dont_use
unset_case_analysis [get_ports $scan_enable]

# global route
# Without -allow_congestion the router stops on any overflow that it cannot
# remove.
global_route -congestion_report_file [file join $report_dir 5_route_congestion.rpt] -verbose
estimate_parasitics -global_routing
read_constraints $::env(SDC)
unset_case_analysis [get_ports $scan_enable]
report_corners route.global $repair_corners

# repair on global routes
# Hold is left to the repair after extraction, which sees only the ends that
# really miss.
global_route -start_incremental
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file [file join $report_dir 5_route_congestion_repaired.rpt]
estimate_parasitics -global_routing
report_corners route.repaired $repair_corners

# fill
# Decap cells have M1 shapes of their own, so the rows are filled before
# detailed routing, which then keeps clear of them.
filler_placement $filler_cells
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# antennas
# The kit's LEF states no antenna rules and has no diode, so the check only
# guards against a rule that a later kit brings.
set antennas [check_antennas -report_file [file join $report_dir 5_route_antennas.rpt]]
if {$antennas > 0} {
  error "route: $antennas antenna violations, and the kit has no diode cell"
}

# detailed route
detailed_route -output_drc [file join $report_dir 5_route_drc.rpt] \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
  -droute_end_iter $route_iterations -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"

write_db [file join $build_dir 5_route.odb]
write_def [file join $build_dir 5_route.def]

if {$violations > 0} {
  error "route: $violations routing violations, see [file join $report_dir 5_route_drc.rpt]"
}

# timing on extracted wires
extract_parasitics -ext_model_file $rcx_rules
write_spef [file join $build_dir 5_route.spef]
read_spef [file join $build_dir 5_route.spef]
read_constraints $::env(SDC)
report_corners route $repair_corners
write_timing_report [file join $report_dir 5_route_timing.rpt] $repair_corners
