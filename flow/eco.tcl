source [file join [file dirname [file normalize [info script]]] settings.tcl]
set skip_liberty 1
source [file join $flow_dir platform.tcl]
source [file join $flow_dir corners.tcl]
source [file join $flow_dir timing.tcl]
source [file join $flow_dir scan.tcl]
source [file join $flow_dir clock_tree.tcl]
read_corners $repair_corners
set_thread_count $threads
file mkdir $report_dir

read_db [file join $build_dir 5_route.odb]
set ::clock_tree_built 1
proc read_repair_constraints {} {
  # scan_en is freed so that shift paths count for hold
  global scan_enable
  read_constraints $::env(SDC)
  unset_case_analysis [get_ports $scan_enable]
}
read_repair_constraints
source $rc_script
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $repair_dont_use
unset_dont_use $hold_cells

set block [ord::get_db_block]
set spef [file join $build_dir 5_eco.spef]
proc extract {} {
  # the constraints follow the parasitics, as the port budgets count from
  # the registers' mean clock arrival
  global rcx_rules spef
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
  read_spef $spef
  read_repair_constraints
}

proc route_again {nets stage} {
  # takes up the wires of the nets and routes them anew
  global build_dir report_dir signal_layers route_iterations
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file [file join $report_dir 5_eco_${stage}_congestion.rpt]
  detailed_route -output_drc [file join $report_dir 5_eco_${stage}_drc.rpt] \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
    -droute_end_iter $route_iterations -verbose 1
  set violations [detailed_route_num_drvs]
  puts "eco.$stage: [llength $nets] nets routed again, $violations violations"
  if {$violations > 0} {
    write_db [file join $build_dir 5_eco_failed.odb]
    error "eco: $violations routing violations, see [file join $report_dir 5_eco_${stage}_drc.rpt]"
  }
}

extract
report_corners eco.before $repair_corners

# clocks on extracted wires
# The tree's wires were only estimated when its clock gates and macro
# buffers were tied on, and extraction moves the branches by up to 25 ps.
# Gates whose registers stray from the mean at the slow corner are tied to
# other tree nets by the extracted arrivals, the nets that change are routed
# again and extracted, and then the same is done for macros that lead their
# first register by less than the least lead at the fast corner.
proc clock_pass_done {changed stage} {
  read_repair_constraints
  if {[llength $changed] > 0} {
    route_again [lsort -unique $changed] $stage
    extract
  } else {
    global_route -end_incremental
  }
  report_corners eco.$stage $::repair_corners
}

unset_timing_derate
set root_net [[$block findBTerm $scan_clock] getNet]
set clock_mean {}
foreach pin [all_registers -clock [get_clocks $scan_clock] -clock_pins] {
  if {[is_sequential [get_property [get_property [get_property $pin instance] liberty_cell] name]]} {
    lappend clock_mean [arrival $pin slow]
  }
}
set clock_mean [mean $clock_mean]
set ungated [tree_nets $root_net]
set changed {}
global_route -start_incremental
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gate_clock [$inst findITerm CLK]
  set registers [register_clock_pins [[$inst findITerm GCLK] getNet]]
  if {[lsearch -exact $ungated [$gate_clock getNet]] < 0 || [llength $registers] == 0} {
    continue
  }
  set offset [expr {[mean [lmap pin $registers {arrival $pin slow}]] - $clock_mean}]
  if {abs($offset) <= $clock_gate_offset} {
    continue
  }
  set gate_pin [sta_pin $gate_clock]
  set moved [retap $gate_clock $root_net $gate_pin [expr {[arrival $gate_pin slow] - $offset}] {} slow]
  if {$moved ne {}} {
    puts [format "eco.gates: %s moved from %s to %s, its registers %+.1f ps off the mean" \
      [string map {\\ {}} [$inst getName]] [[lindex $moved 0] getName] [[lindex $moved 1] getName] $offset]
    lappend changed {*}$moved
  }
}
clock_pass_done $changed gates

# In the first round leads within 5 ps of the least are moved too, because
# routing again shifts them by a few ps. They are aimed as on the tree's
# estimated wires, since a new branch changes the delay behind it by up to
# 10 ps, or failing that at the least lead and the margin. The leads are
# measured again after each round, and later rounds move only those under
# the least, four rounds at most.
lassign $macro_clock_lead least_lead tree_lead aimed_lead
set lead_margin 5.0
for {set round 1} {$round <= 4} {incr round} {
  unset_timing_derate
  set changed {}
  global_route -start_incremental
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set feeders [macro_feeders $inst $macro_clock_pin]
    set first [tcl::mathfunc::min {*}[lmap pin $feeders {arrival $pin fast}]]
    set macro_pin [get_pins $name/$macro_clock_pin]
    set lead [expr {$first - [arrival $macro_pin fast]}]
    if {$lead >= $least_lead + ($round == 1 ? $lead_margin : 0.0)} {
      continue
    }
    set buffer {}
    foreach iterm [[[$inst findITerm $macro_clock_pin] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    unset_dont_touch [get_cells [$buffer getName]]
    set moved [retap [$buffer findITerm A] $root_net $macro_pin [expr {$first - $aimed_lead}] \
      [expr {$first - $tree_lead}] fast]
    if {$moved eq {}} {
      set moved [retap [$buffer findITerm A] $root_net $macro_pin [expr {$first - $aimed_lead}] \
        [expr {$first - $least_lead - $lead_margin}] fast]
    }
    set_dont_touch [get_cells [$buffer getName]]
    if {$moved ne {}} {
      puts [format "eco.macros: %s buffer moved from %s to %s, its lead was %.1f ps" \
        $name [[lindex $moved 0] getName] [[lindex $moved 1] getName] $lead]
      lappend changed {*}$moved
    }
  }
  clock_pass_done $changed macros
  if {[llength $changed] == 0} {
    break
  }
}

# hold on extracted wires
# The fill is taken out and a delay cell goes in front of each end under the
# margin, up to three deep. A general hold repair would also pad thousands of
# ends that meet hold narrowly. The new cells are legalized around the
# flip-flops and clock cells, which stay where they are so that the tree
# keeps its arrivals, and the rows are filled again. The wires of every net
# on a new or moved cell are taken up so that the router joins them again,
# and the design is extracted and looked at again, three rounds at most.
proc hold_ends {margin} {
  # endpoints under the hold margin in any corner
  set ends {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  return [lsort -unique $ends]
}

proc placement {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $found
}

for {set round 1} {$round <= 3} {incr round} {
  set ends [hold_ends $late_hold_margin]
  puts "eco.hold: [llength $ends] hold ends under $late_hold_margin ps"
  if {[llength $ends] == 0} {
    break
  }

  remove_fillers
  set before [placement]
  global_route -start_incremental
  set delay_cell [lindex $hold_cells 0]
  set worst_hold inf
  set worst_setup inf
  foreach end $ends {
    set pin [get_pins $end]
    for {set depth 0} {$depth < 3 && [get_property $pin slack_min] < $late_hold_margin} {incr depth} {
      insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name eco_hold -net_name eco_hold
    }
    set worst_hold [expr {min($worst_hold, [get_property $pin slack_min])}]
    set worst_setup [expr {min($worst_setup, [get_property $pin slack_max])}]
  }
  puts [format "eco.hold: at these ends now hold slack %.1f ps and setup slack %.1f ps at worst" $worst_hold $worst_setup]

  set locked {}
  foreach inst [$block getInsts] {
    set fixed [is_sequential [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set fixed 1
      }
    }
    if {$fixed && [$inst getPlacementStatus] eq "PLACED"} {
      lappend locked $inst
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set after [placement]
  filler_placement $filler_cells
  global_connect
  check_placement -verbose

  set changed {}
  dict for {name place} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $place} {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend changed $net
        }
      }
    }
  }
  puts "eco.hold: [expr {[dict size $after] - [dict size $before]}] cells added"
  route_again [lsort -unique $changed] hold
  extract
  report_corners eco.hold $repair_corners
}

write_db [file join $build_dir 5_eco.odb]
