source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
source [file join $flow_dir corners.tcl]
source [file join $flow_dir timing.tcl]
set eco_scripts [file dirname [file normalize [info script]]]
source [file join $eco_scripts rc.tcl]

# the kit of the database: the installed one, or the update in KIT_DIR
set updated_kit [info exists ::env(KIT_DIR)]
if {$updated_kit} {
  source [file join $eco_scripts kit.tcl]
  set rules $kit_rules
  set layer_rc [file join $kit_dir setRC.tcl]
} else {
  set rules [file join $platform_dir rcx_patterns.rules]
  set layer_rc [file join $platform_dir setRC.tcl]
}
read_corners $repair_corners
set_thread_count $threads
set gate_dir $::env(GATE_DIR)
set gate_reports [file join $gate_dir reports]
file mkdir $gate_reports

read_db [file join $::env(GATE_SOURCE) 6_final.odb]
if {$updated_kit} {
  apply_kit_capacitance
}
set ::clock_tree_built 1
set spef [file join $gate_dir gate.spef]
proc extract {} {
  global rules layer_rc spef
  extract_with_rules $rules $layer_rc $spef
  read_spef $spef
  read_constraints $::env(SDC)
}

proc placement {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $found
}

proc report_slack {stage} {
  global repair_corners
  foreach corner $repair_corners {
    puts [format "gate.%s: func %-5s worst setup slack %.1f ps, worst hold slack %.1f ps" $stage $corner \
      [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
  }
}

extract
report_slack before
set released_cells [placement]

# gate master
# Each scan_out keeps its port buffer, and an AND of the chain's end and
# test_mode goes in front of it, of the buffer's threshold flavour and drive.
set gate_master_name AND2x2_ASAP7_75t_L
set db [ord::get_db]
set gate_master [$db findMaster $gate_master_name]
if {$gate_master eq "NULL"} {
  error "gate: $gate_master_name is not in the library"
}
if {$updated_kit && [dict exists [banned_masters] $gate_master_name]} {
  error "gate: $gate_master_name is banned by the updated kit"
}
set block [ord::get_db_block]
set test_mode [[$block findBTerm test_mode] getNet]
if {$test_mode eq "NULL"} {
  error "gate: test_mode has no net"
}

# cells by row
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
proc row_occupants {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend found [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  return $found
}
set fill_masters {}
foreach name $filler_cells {
  dict set fill_masters $name 1
}

# Nearest place for the gate: in the buffer's row or up to four rows off,
# on sites that hold only fill.
proc gate_place {buffer width} {
  global rows fill_masters
  set occupants [row_occupants]
  lassign [$buffer getLocation] x y
  set row_height [[$buffer getMaster] getHeight]
  set best {}
  foreach row_y [dict keys $rows] {
    if {abs($row_y - $y) > 4 * $row_height} {
      continue
    }
    lassign [dict get $rows $row_y] row_x0 row_x1 site orient
    for {set step -40} {$step <= 40} {incr step} {
      set left [expr {$row_x0 + (($x - $row_x0) / $site + $step) * $site}]
      set right [expr {$left + $width}]
      if {$left < $row_x0 || $right > $row_x1} {
        continue
      }
      set cost [expr {abs($left - $x) + abs($row_y - $y)}]
      if {$best ne {} && $cost >= [lindex $best 0]} {
        continue
      }
      set covered {}
      set free 1
      foreach item [dict get $occupants $row_y] {
        lassign $item x0 x1 inst
        if {$x1 <= $left || $x0 >= $right} {
          continue
        }
        if {![dict exists $fill_masters [[$inst getMaster] getName]]} {
          set free 0
          break
        }
        lappend covered $inst
      }
      if {$free} {
        set best [list $cost $left $row_y $orient $covered]
      }
    }
  }
  if {$best eq {}} {
    error "gate: no room for a gate within four rows of [$buffer getName]"
  }
  return [lrange $best 1 end]
}

# gates
global_route -start_incremental
set named {}
set touched [list $test_mode]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$port getNet]
  set drivers {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1} {
    error "gate: scan_out\[$chain\] has [llength $drivers] drivers"
  }
  set buffer [[lindex $drivers 0] getInst]
  set buffer_name [$buffer getName]
  if {![regexp {^BUF} [[$buffer getMaster] getName]] || [llength [$out_net getITerms]] != 1} {
    error "gate: scan_out\[$chain\] is not driven by a lone buffer ([[$buffer getMaster] getName] $buffer_name)"
  }
  set buffer_input [$buffer findITerm A]
  set in_net [$buffer_input getNet]
  lassign [gate_place $buffer [$gate_master getWidth]] left row_y orient covered

  foreach inst $covered {
    dict lappend named fill_removed [$inst getName]
    odb::dbInst_destroy $inst
  }

  set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $in_net
  [$gate findITerm B] connect $test_mode
  [$gate findITerm Y] connect $gated_net
  $buffer_input disconnect
  $buffer_input connect $gated_net
  $gate setOrient $orient
  $gate setLocation $left $row_y
  $gate setPlacementStatus PLACED
  dict lappend named gate_added [$gate getName]
  lappend touched $in_net $gated_net
  puts [format "gate.chain%d: %s in front of %s at %.3f %.3f %s, %d fill cells taken off" $chain [$gate getName] \
    $buffer_name [expr {$left / 1000.0}] [expr {$row_y / 1000.0}] $orient [llength $covered]]
}

# fill and supplies
# Only the gaps beside the gates are empty, so only they take new fill.
set prefix scan_gate_fill_
filler_placement -prefix $prefix $filler_cells
foreach inst [$block getInsts] {
  if {[string match $prefix* [$inst getName]]} {
    dict lappend named fill_added [$inst getName]
  }
}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# routing of the touched nets
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "gate.route: [llength $touched] nets to route again"
global_route -end_incremental -congestion_report_file [file join $gate_reports congestion.rpt]
detailed_route -output_drc [file join $gate_reports route_drc.rpt] \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
  -droute_end_iter $route_iterations -verbose 1
set violations [detailed_route_num_drvs]
puts "gate.route: $violations violations after detailed routing"
if {$violations > 0} {
  write_db [file join $gate_dir gate_failed.odb]
  error "gate: $violations routing violations, see [file join $gate_reports route_drc.rpt]"
}

set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose > 0} {
  error "gate: $loose supply pins left unconnected"
}
check_power_grid -net VDD
check_power_grid -net VSS

# changes against the released database
# Every instance that changed must be one that the ECO named.
set after [placement]
set changed {}
dict for {name place} $after {
  if {![dict exists $released_cells $name] || [dict get $released_cells $name] ne $place} {
    lappend changed $name
  }
}
dict for {name place} $released_cells {
  if {![dict exists $after $name]} {
    lappend changed $name
  }
}
set all_named [concat {*}[dict values $named]]
set unnamed [lmap name $changed {expr {$name in $all_named ? [continue] : $name}}]
dict for {kind names} $named {
  puts "gate.cells: [llength $names] $kind"
}
puts "gate.cells: [llength $changed] instances changed, [llength $unnamed] of them not named by the ECO"
if {[llength $unnamed] > 0} {
  error "gate: instances changed that the ECO does not name: [lrange $unnamed 0 9]"
}
set channel [open [file join $gate_dir changes.txt] w]
puts $channel "# instances and nets that the scan-out gate ECO names, written by eco/gate.tcl"
dict for {kind names} $named {
  foreach name $names {
    puts $channel "$kind $name"
  }
}
foreach net $touched {
  puts $channel "net_routed [$net getName]"
}
close $channel

# The database and the DEF are written before the last extraction, which
# drops the router's patches.
write_db [file join $gate_dir 6_final.odb]
write_def [file join $gate_dir 6_final.def]
write_verilog -remove_cells [concat $tap_master $filler_cells] [file join $gate_dir 6_final.v]
extract
report_slack after
write_timing_report [file join $gate_reports gate_timing.rpt] $repair_corners
file copy -force $spef [file join $gate_dir 6_final.spef]
