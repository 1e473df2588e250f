set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x128 fakeram7_128x64} {
  read_lef $platform/lef/$lef.lef
}
# counts need no timing views
suppress_message ORD 2011
read_verilog $::env(NETLIST)
link_design eqm

# unit of an instance: its path down to the first module instance below the top
proc unit_of {name} {
  set path {}
  foreach level [split $name .] {
    lappend path $level
    if {[string match u_* $level]} {
      return [join $path .]
    }
  }
  return top
}

set block [ord::get_db_block]
set cells 0
set flops 0
set slvt 0
set macros 0
set area 0.0
set macro_area 0.0
set unit_cells {}
set unit_flops {}
set unit_area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  set unit [unit_of [string map {\\ {}} [$inst getName]]]
  incr cells
  set area [expr {$area + $size}]
  dict incr unit_cells $unit
  dict set unit_area $unit [expr {[dict exists $unit_area $unit] ? [dict get $unit_area $unit] + $size : $size}]
  if {[regexp {^(DFF|SDF)} [$master getName]]} {
    incr flops
    dict incr unit_flops $unit
  }
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}

set lines [list [format "%-32s %8s %8s %10s" unit cells flops area_um2]]
foreach unit [lsort [dict keys $unit_cells]] {
  set unit_flop_count [expr {[dict exists $unit_flops $unit] ? [dict get $unit_flops $unit] : 0}]
  lappend lines [format "%-32s %8d %8d %10.1f" $unit [dict get $unit_cells $unit] $unit_flop_count [dict get $unit_area $unit]]
}
lappend lines [format "%-32s %8d %8d %10.1f" total $cells $flops $area]
lappend lines [format "macros %d, %.1f um2" $macros $macro_area]
lappend lines [format "slvt share %.1f%% of %d standard cells" [expr {100.0 * $slvt / $cells}] $cells]

set channel [open $::env(COUNTS) w]
puts $channel [join $lines \n]
close $channel
