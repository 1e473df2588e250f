source [file join [file dirname [file normalize [info script]]] settings.tcl]
set skip_liberty 1
source [file join $flow_dir platform.tcl]
source [file join $flow_dir corners.tcl]
source [file join $flow_dir timing.tcl]
read_corners $repair_corners
set_thread_count $threads
file mkdir $report_dir

read_db [file join $build_dir 5_eco.odb]

# supplies and fill
# The rows were filled before detailed routing. Every supply pin must be on
# its net, and every row free of gaps.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

set block [ord::get_db_block]
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose > 0} {
  error "finish: $loose supply pins left unconnected"
}
check_power_grid -net VDD
check_power_grid -net VSS

set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] $row]
}
set filled {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] || ![dict exists $segments [$box yMin]]} {
    continue
  }
  foreach segment [dict get $segments [$box yMin]] {
    lassign $segment x0 x1 row
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1} {
      dict incr filled $row [$box dx]
    }
  }
}
set gaps 0
foreach row [$block getRows] {
  if {![dict exists $filled $row] || [dict get $filled $row] < [[$row getBBox] dx]} {
    incr gaps
  }
}
if {$gaps > 0} {
  error "finish: $gaps rows with gaps"
}

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db [file join $build_dir 6_final.odb]
write_def [file join $build_dir 6_final.def]
write_verilog -remove_cells [concat $tap_master $filler_cells] [file join $build_dir 6_final.v]
write_abstract_lef -bloat_occupied_layers [file join $build_dir 6_final.lef]

# parasitics
extract_parasitics -ext_model_file $rcx_rules
write_spef [file join $build_dir 6_final.spef]

report_design_area
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict incr counts [expr {[$master isBlock] ? "BLOCK" : [$master getType]}]
}
puts "finish: [join [lmap {type count} $counts {format "%d %s" $count $type}] {, }]"
