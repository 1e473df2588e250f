source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
source [file join $flow_dir corners.tcl]
source [file join $flow_dir timing.tcl]
source [file join $flow_dir scan.tcl]
source [file join $flow_dir clock_tree.tcl]
source [file join [file dirname [file normalize [info script]]] kit.tcl]
source [file join $kit_dir replacements.tcl]
read_corners $repair_corners
set_thread_count $threads
set eco_dir $::env(ECO_DIR)
set eco_reports [file join $eco_dir reports]
file mkdir $eco_reports

# frozen routed database on the updated kit
read_db [file join $build_dir 6_final.odb]
apply_kit_capacitance
set ::clock_tree_built 1
proc read_repair_constraints {} {
  # scan_en is freed so that shift paths count for hold
  global scan_enable
  read_constraints $::env(SDC)
  unset_case_analysis [get_ports $scan_enable]
}
read_repair_constraints
source [file join $kit_dir setRC.tcl]
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set banned [banned_masters]
set_dont_use [concat $repair_dont_use [dict keys $banned]]

set block [ord::get_db_block]
set spef [file join $eco_dir eco.spef]
proc extract {} {
  global spef
  extract_on_kit $spef
  read_spef $spef
  read_repair_constraints
}

proc placement {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $found
}

proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [expr {double($slvt) / $cells}]
}

# Cells that existed before a step and kept their master and place are
# locked, so that legalization moves only new and resized cells.
proc legalize_changed {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# nets on every cell that is new or changed its master or place
proc changed_nets {before} {
  set nets {}
  dict for {name place} [placement] {
    if {![dict exists $before $name] || [dict get $before $name] ne $place} {
      foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend nets $net
        }
      }
    }
  }
  return [lsort -unique $nets]
}

proc route_again {nets stage} {
  global report_dir eco_reports signal_layers route_iterations
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file [file join $eco_reports ${stage}_congestion.rpt]
  detailed_route -output_drc [file join $eco_reports ${stage}_drc.rpt] \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
    -droute_end_iter $route_iterations -verbose 1
  set violations [detailed_route_num_drvs]
  puts "eco.$stage: [llength $nets] nets routed again, $violations violations"
  if {$violations > 0} {
    write_db [file join $::eco_dir eco_failed.odb]
    error "eco: $violations routing violations, see [file join $eco_reports ${stage}_drc.rpt]"
  }
}

proc report_stage {stage} {
  report_corners eco.$stage $::repair_corners
  puts [format "eco.%s: SLVT %.2f%% of standard cells" $stage [expr {100.0 * [slvt_share]}]]
}

extract
report_stage before
set frozen_cells [placement]

# SLVT sequential cells
# Each takes its LVT twin in place, which has the same footprint and pins.
set swapped 0
foreach pair $kit_swaps {
  lassign $pair slvt lvt
  set twin [[ord::get_db] findMaster $lvt]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slvt} {
      $inst swapMaster $twin
      incr swapped
    }
  }
}
puts "eco.swap: $swapped SLVT sequential cells swapped to LVT"

# banned gates
# Each becomes an inner cell over some of its input groups feeding an outer
# cell over the rest, as make kit proved them. Of the ways listed for a
# gate, the one whose inner inputs have the most setup slack is taken, so
# that the latest input keeps one stage to the output. The outer cell takes
# the gate's name and place, and the inner one is placed beside it.
set recipes {}
foreach recipe $kit_replacements {
  dict lappend recipes [lindex $recipe 0] [lrange $recipe 1 end]
}

set choices {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $recipes $master]} {
    continue
  }
  set name [$inst getName]
  set slack {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set value [get_property [sta_pin $iterm] slack_max]
      dict set slack [[$iterm getMTerm] getName] [expr {$value eq "" || $value eq "INF" ? 1e9 : $value}]
    }
  }
  set best {}
  foreach option [dict get $recipes $master] {
    set inner_slack [tcl::mathfunc::min {*}[lmap pin [lindex $option 0] {dict get $slack $pin}]]
    if {$best eq {} || $inner_slack > [lindex $best 0]} {
      set best [list $inner_slack $option]
    }
  }
  lappend choices [list $inst [lindex $best 1]]
}
puts "eco.gates: [llength $choices] banned gates to replace"

remove_fillers
set before [placement]
global_route -start_incremental
set count 0
set used {}
foreach choice $choices {
  lassign $choice inst option
  lassign $option signals inner_master inner_pins outer_master outer_pins
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  incr count
  set link [odb::dbNet_create $block kit_eco_net_$count]
  set inner [odb::dbInst_create $block [[ord::get_db] findMaster $inner_master] kit_eco_$count]
  set outer [odb::dbInst_create $block [[ord::get_db] findMaster $outer_master] $name]
  foreach {pin signal} $inner_pins {
    [$inner findITerm $pin] connect [dict get $nets $signal]
  }
  foreach {pin signal} $outer_pins {
    [$outer findITerm $pin] connect [expr {$signal eq "-" ? $link : [dict get $nets $signal]}]
  }
  [$inner findITerm Y] connect $link
  [$outer findITerm Y] connect [dict get $nets Y]
  foreach cell [list $outer $inner] {
    $cell setOrient $orient
    $cell setLocation {*}$location
    $cell setPlacementStatus PLACED
  }
  dict incr used "$inner_master into $outer_master"
}
global_connect
puts "eco.gates: $count gates replaced by [expr {2 * $count}] cells"
foreach {pair uses} [lsort -stride 2 -index 1 -integer -decreasing $used] {
  puts "eco.gates: $uses $pair"
}
legalize_changed $before
global_route -end_incremental -congestion_report_file [file join $eco_reports gates_congestion.rpt]
estimate_parasitics -global_routing
read_repair_constraints
report_stage gates.global

# repair on global routes
# Sizing and buffering on the new wires, within the SLVT share; hold is left
# to the rounds after extraction.
set before [placement]
global_route -start_incremental
repair_design
repair_timing -setup
legalize_changed $before
global_route -end_incremental -congestion_report_file [file join $eco_reports repair_congestion.rpt]
estimate_parasitics -global_routing
read_repair_constraints
report_stage repair.global
if {[slvt_share] > $slvt_limit} {
  error [format "eco: SLVT share %.2f%% over the limit" [expr {100.0 * [slvt_share]}]]
}

# fill and detailed route
filler_placement $filler_cells
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
set rerouted [changed_nets $frozen_cells]
foreach net $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco.route: [llength $rerouted] nets on new, resized or moved cells to route again"
detailed_route -output_drc [file join $eco_reports route_drc.rpt] \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
  -droute_end_iter $route_iterations -verbose 1
set violations [detailed_route_num_drvs]
puts "eco.route: $violations violations after detailed routing"
if {$violations > 0} {
  write_db [file join $eco_dir eco_failed.odb]
  error "eco: $violations routing violations, see [file join $eco_reports route_drc.rpt]"
}
extract
report_stage route

# rounds on extracted wires
# Slew and capacitance are repaired, and setup with the extracted parasitics
# of the nets that stay and a margin for the change that routing brings to
# the new ones. The delay cells serve hold alone, never a setup repair. Ends under
# the hold margin get a delay cell in front, up to three deep, as in the
# frozen flow's last stage. The new and resized cells are legalized around
# the rest, the nets on them are routed again and the design is extracted.
# A round that does not improve the worst setup slack stops the ECO.
set setup_margin 10
proc hold_ends {margin} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  return [lsort -unique $ends]
}

set last_setup [worst_slack -max]
for {set round 1} {$round <= 4} {incr round} {
  set ends [hold_ends $late_hold_margin]
  set setup [worst_slack -max]
  puts [format "eco.round%d: worst setup slack %.1f ps, %d hold ends under %d ps" $round $setup [llength $ends] $late_hold_margin]
  if {$setup >= $setup_margin / 2.0 && [llength $ends] == 0} {
    break
  }

  remove_fillers
  set before [placement]
  global_route -start_incremental
  repair_design
  if {$setup < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
  }
  set delay_cell [lindex $hold_cells 0]
  unset_dont_use $hold_cells
  foreach end [hold_ends $late_hold_margin] {
    set pin [get_pins $end]
    for {set depth 0} {$depth < 3 && [get_property $pin slack_min] < $late_hold_margin} {incr depth} {
      insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name eco_hold -net_name eco_hold
    }
  }
  set_dont_use $hold_cells
  legalize_changed $before
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
  route_again [changed_nets $before] round$round
  extract
  report_stage round$round
  if {[slvt_share] > $slvt_limit} {
    error [format "eco: SLVT share %.2f%% over the limit" [expr {100.0 * [slvt_share]}]]
  }
  set now [worst_slack -max]
  if {$now < 0 && $now <= $last_setup} {
    write_db [file join $eco_dir eco_failed.odb]
    error [format "eco: round %d left setup at %.1f ps, no better than %.1f ps" $round $now $last_setup]
  }
  set last_setup $now
}
if {[worst_slack -max] < 0 || [llength [hold_ends 0]] > 0} {
  write_db [file join $eco_dir eco_failed.odb]
  error [format "eco: setup %.1f ps and [llength [hold_ends 0]] hold misses after the last round" [worst_slack -max]]
}
write_timing_report [file join $eco_reports eco_timing.rpt] $repair_corners

# supplies and fill
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose > 0} {
  error "eco: $loose supply pins left unconnected"
}
check_power_grid -net VDD
check_power_grid -net VSS

# counts against the frozen database
set after [placement]
set added 0
set resized 0
set moved 0
set removed 0
dict for {name place} $after {
  if {[string match *FILLER* [lindex $place 0]] || [string match DECAP* [lindex $place 0]]} {
    continue
  }
  if {![dict exists $frozen_cells $name]} {
    incr added
  } elseif {[lindex [dict get $frozen_cells $name] 0] ne [lindex $place 0]} {
    incr resized
  } elseif {[dict get $frozen_cells $name] ne $place} {
    incr moved
  }
}
dict for {name place} $frozen_cells {
  if {![dict exists $after $name] && ![string match *FILLER* [lindex $place 0]] && ![string match DECAP* [lindex $place 0]]} {
    incr removed
  }
}
puts "eco.cells: $added added, $resized changed master, $moved moved, $removed removed against the frozen database"
puts [format "eco.cells: SLVT %.2f%% of standard cells" [expr {100.0 * [slvt_share]}]]

# The database and the DEF are written before the last extraction, which
# drops the router's patches.
write_db [file join $eco_dir 6_final.odb]
write_def [file join $eco_dir 6_final.def]
write_verilog -remove_cells [concat $tap_master $filler_cells] [file join $eco_dir 6_final.v]
extract_on_kit [file join $eco_dir 6_final.spef]
