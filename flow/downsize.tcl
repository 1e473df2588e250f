# Area recovery trial on the routed database (Compact outline, lever 4):
# cells with setup slack to spare at the slow corner step down to the next
# smaller master of the same function and threshold flavour, within the
# masters that the repairs may use. Hold is held at the late margin at the
# fast and slow corners, or at the worst hold before the trial where that is
# less. The nets on changed cells are routed again and extracted. Reads
# DESIGN_DIR/5_eco.odb and 5_eco.spef, writes 5_downsize.odb and .spef.
source [file join [file dirname [file normalize [info script]]] settings.tcl]
set skip_liberty 1
source [file join $flow_dir platform.tcl]
source [file join $flow_dir corners.tcl]
source [file join $flow_dir timing.tcl]
source [file join $flow_dir scan.tcl]
read_corners $repair_corners
set_thread_count $threads
file mkdir $report_dir

# A cell steps down only with more than step_slack ps of setup slack at its
# output, several times what one step adds to a stage at SS. The design must
# keep setup_floor ps at SS on the estimate of the changed cells' wires (or
# its slack before, where less), since the flow's extraction reads setup
# about 9 ps below sign-off (run 27: +23.2 against +32.3 ps). Cells are tried
# in batches, and a batch that breaks a floor is tried cell by cell.
set step_slack   80.0
set setup_floor  20.0
set chunk        200

read_db [file join $build_dir 5_eco.odb]
set ::clock_tree_built 1
proc read_repair_constraints {} {
  global scan_enable
  read_constraints $::env(SDC)
  unset_case_analysis [get_ports $scan_enable]
}
read_repair_constraints
source $rc_script
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set spef [file join $build_dir 5_downsize.spef]
read_spef [file join $build_dir 5_eco.spef]
read_repair_constraints

proc std_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match CORE* [$master getType]]} {
      continue
    }
    set name [$master getName]
    if {[string match FILLER* $name] || [string match DECAP* $name] || [string match TAPCELL* $name]} {
      continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  return $area
}
proc figures {stage} {
  set setup [worst_slack -max -scene slow]
  set hold_fast [worst_slack -min -scene fast]
  set hold_slow [worst_slack -min -scene slow]
  puts [format "downsize.%s: standard-cell area %.1f um2, setup %.1f ps at SS, hold %.1f ps at FF, %.1f ps at SS" \
    $stage [std_area] $setup $hold_fast $hold_slow]
}
figures before
set setup_floor [expr {min($setup_floor, [worst_slack -max -scene slow])}]
set hold_floor [expr {min($late_hold_margin, [worst_slack -min -scene fast], [worst_slack -min -scene slow])}]
puts "downsize: floors setup $setup_floor ps, hold $hold_floor ps"

# masters the repairs may use, by family: name without its drive, and flavour
proc allowed {name} {
  foreach pattern $::repair_dont_use {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}
set db [ord::get_db]
set families {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[regexp {^([A-Z0-9a-z]+?)x([0-9p]+)(f?)_ASAP7_75t_([A-Z]+)$} $name -> base drive fast vt]} {
      dict lappend families "$base$fast/$vt" [list [expr {[$master getWidth]}] $name]
    }
  }
}

# the cells that may step: combinational cells off the clock tree and
# off the port buffers, with no dont_touch
proc candidates {} {
  global families
  set found {}
  foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack <= $::step_slack} {
      dict incr ::reasons "slack under the step"
      continue
    }
    set inst [sta::sta_to_db_inst [get_property $pin instance]]
    set master [$inst getMaster]
    set name [$master getName]
    if {[$inst isDoNotTouch] || [$master isBlock] || [is_sequential $name]} {
      dict incr ::reasons "flip-flop, macro or dont_touch"
      continue
    }
    if {![regexp {^([A-Z0-9a-z]+?)x([0-9p]+)(f?)_ASAP7_75t_([A-Z]+)$} $name -> base drive fast vt]} {
      dict incr ::reasons "no drive in the name"
      continue
    }
    if {[string match HB* $name] || [string match ICG* $name] || [string match TIE* $name]} {
      dict incr ::reasons "hold, clock-gate or tie cell"
      continue
    }
    set skip 0
    set outputs 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        incr outputs
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} {
        set skip 1
      }
    }
    if {$skip} {
      dict incr ::reasons "on a clock or port net"
      continue
    }
    if {$outputs != 1} {
      dict incr ::reasons "more than one output"
      continue
    }
    set width [$master getWidth]
    set smaller {}
    foreach entry [lsort -integer -decreasing -index 0 [dict get $families "$base$fast/$vt"]] {
      lassign $entry other_width other
      if {$other_width < $width && [allowed $other]} {
        set smaller $other
        break
      }
    }
    if {$smaller eq {}} {
      dict incr ::reasons "smallest allowed master already"
    } else {
      lappend found [list $slack [$inst getName] $name $smaller]
    }
  }
  return [lsort -real -decreasing -index 0 $found]
}

set changed_insts {}
set ::reasons {}
set found [candidates]
dict for {reason count} $::reasons {
  puts "downsize: $count cells passed by: $reason"
}
puts "downsize: [llength $found] cells with more than $step_slack ps of setup slack at their output have a smaller master"
global_route -start_incremental
remove_fillers
set kept 0
set undone 0
set steps {}
for {set i 0} {$i < [llength $found]} {incr i $chunk} {
  set batch [lrange $found $i [expr {$i + $chunk - 1}]]
  foreach entry $batch {
    lassign $entry slack name from to
    replace_cell [$block findInst $name] $to
  }
  if {[worst_slack -max -scene slow] < $setup_floor || [worst_slack -min -scene fast] < $hold_floor
      || [worst_slack -min -scene slow] < $hold_floor} {
    # the batch is taken back and tried cell by cell
    foreach entry $batch {
      lassign $entry slack name from to
      replace_cell [$block findInst $name] $from
    }
    foreach entry $batch {
      lassign $entry slack name from to
      replace_cell [$block findInst $name] $to
      if {[worst_slack -max -scene slow] < $setup_floor || [worst_slack -min -scene fast] < $hold_floor
          || [worst_slack -min -scene slow] < $hold_floor} {
        replace_cell [$block findInst $name] $from
        incr undone
      } else {
        lappend changed_insts $name
        dict incr steps "$from $to"
        incr kept
      }
    }
  } else {
    foreach entry $batch {
      lassign $entry slack name from to
      lappend changed_insts $name
      dict incr steps "$from $to"
      incr kept
    }
  }
}
puts "downsize: $kept cells stepped down, $undone taken back"
set saved {}
dict for {step count} $steps {
  lassign $step from to
  set master_from [[ord::get_db] findMaster $from]
  set master_to [[ord::get_db] findMaster $to]
  set area [expr {$count * ([$master_from getWidth] - [$master_to getWidth]) * [$master_from getHeight] / 1e6}]
  lappend saved [list $area $count $from $to]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $saved] 0 11] {
  lassign $entry area count from to
  puts [format "downsize.step: %5d %s to %s, %.1f um2" $count $from $to $area]
}
figures estimated
filler_placement $filler_cells
global_connect
check_placement -verbose

set nets {}
foreach name $changed_insts {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
}
set nets [lsort -unique $nets]
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc [file join $report_dir 5_downsize_drc.rpt] \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
  -droute_end_iter $route_iterations -verbose 1
puts "downsize: [llength $nets] nets routed again, [detailed_route_num_drvs] violations"
extract_parasitics -ext_model_file $rcx_rules
write_spef $spef
read_spef $spef
read_repair_constraints
figures routed
foreach path [find_timing_paths -path_delay max -scene slow -group_path_count 3 -sort_by_slack] {
  puts [format "downsize.worst: %.1f ps at SS, %s to %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
report_corners downsize $repair_corners
write_db [file join $build_dir 5_downsize.odb]
