source [file join [file dirname [file normalize [info script]]] settings.tcl]
source [file join $flow_dir platform.tcl]
source [file join $flow_dir scan.tcl]
set_thread_count $threads
file mkdir $report_dir

read_db [file join $build_dir 2_floorplan.odb]

# A constraint that matches nothing is only a warning to the timer, so the
# warnings are caught and the stage fails on them.
proc read_constraints {} {
  sta::redirect_string_begin
  read_sdc $::env(SDC)
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  set unmatched [regexp -all -line {not found} $messages]
  if {$unmatched > 0} {
    error "place: $unmatched constraints in $::env(SDC) match nothing"
  }
}
read_constraints
source $rc_script

# The functional constraints hold scan_en at 0, and repairs leave the loads
# of a held port unbuffered. The enable is freed until the scan enable tree
# is built, and the constraints are read again for the reports.
unset_case_analysis [get_ports $scan_enable]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Repairs add combinational LVT and SLVT cells only. RVT is too slow for the
# clock, and new sequential cells would escape the scan chains.
set_dont_use $repair_dont_use

# global placement
global_placement -timing_driven -density $place_density

# scan chains
stitch_scan_chains [file join $build_dir scan_chains.txt]

# port buffers
# Every port that switches gets a buffer of its own beside its pin.
buffer_ports

# repair and legalize
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# reports
read_constraints
estimate_parasitics -placement
set setup_check [file join $report_dir 3_place_constraints.rpt]
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $setup_check
set file [open $setup_check]
set unconstrained [regexp -inline {There (?:is|are) ([0-9]+) unconstrained endpoints?} [read $file]]
close $file
set timing [file join $report_dir 3_place_timing.rpt]
report_wns > $timing
report_tns >> $timing
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $timing
report_checks -path_delay min -group_path_count 5 -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_design_area > [file join $report_dir 3_place_area.rpt]
report_wns
report_tns
report_design_area

set block [ord::get_db_block]
set core [$block getCoreArea]
set keepout_area 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
  set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
  if {$width > 0 && $height > 0} {
    set keepout_area [expr {$keepout_area + double($width) * $height}]
  }
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
puts [format "place: utilization of the core less the keep-out %.2f%%" [expr {100.0 * $cell_area / ($core_area - $keepout_area)}]]

if {$unconstrained ne {}} {
  error "place: [lindex $unconstrained 1] unconstrained endpoints, see $setup_check"
}

write_db [file join $build_dir 3_place.odb]
write_def [file join $build_dir 3_place.def]
# The taps have no Liberty view, so the netlist for equivalence leaves
# them out.
write_verilog -remove_cells [list $tap_master] [file join $build_dir 3_place.v]

# congestion estimate
# Global routing runs after the database is written, so that the guides
# stay out of it.
global_route -allow_congestion -verbose -congestion_report_file [file join $report_dir 3_place_congestion.rpt]
