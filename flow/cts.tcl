source [file join [file dirname [file normalize [info script]]] settings.tcl]
set skip_liberty 1
source [file join $flow_dir platform.tcl]
source [file join $flow_dir corners.tcl]
source [file join $flow_dir timing.tcl]
source [file join $flow_dir scan.tcl]
source [file join $flow_dir clock_tree.tcl]
source $tool_hooks
read_corners $repair_corners
set_thread_count $threads
file mkdir $report_dir

read_db [file join $build_dir 3_place.odb]
read_constraints $::env(SDC)
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $repair_dont_use

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# macro clock pins
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before their registers, so their clock pins are taken off the net
# while it works.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm $macro_clock_pin]
    lappend macros [list $inst [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $macros] macro clock pins taken off the clock net"

# register tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}[tool_tree_options]
report_cts -out_file [file join $report_dir 4_cts_tree.rpt]

set ::clock_tree_built 1
read_constraints $::env(SDC)
unset_timing_derate
estimate_parasitics -placement

# macro clocks
# Each macro gets a buffer beside its pin, fed from the tree net whose arrival
# puts the macro the aimed lead ahead of the first register that drives its
# inputs, at the fast corner and without derates. The lead closes the
# macros' 50 ps input hold without delay chains, and costs setup only on
# those short paths. The leads are set again once the clock gates have
# moved.
lassign $macro_clock_lead least_lead tree_lead aimed_lead
proc lead_macro {macro buffer root} {
  global macro_clock_pin tree_lead aimed_lead
  set name [string map {\\ {}} [$macro getName]]
  set feeders [macro_feeders $macro $macro_clock_pin]
  if {[llength $feeders] == 0} {
    error "cts: no register drives $name"
  }
  set fast_first [tcl::mathfunc::min {*}[lmap pin $feeders {arrival $pin fast}]]
  set slow_first [tcl::mathfunc::min {*}[lmap pin $feeders {arrival $pin slow}]]
  set macro_pin [get_pins $name/$macro_clock_pin]
  lassign [hang_on_tree [$buffer findITerm A] $root $macro_pin \
    [expr {$fast_first - $aimed_lead}] [expr {$fast_first - $tree_lead}] fast 15.0] net macro_arrival
  if {$net eq {}} {
    error "cts: no tree net for the clock of $name"
  }
  set fast_lead [expr {$fast_first - $macro_arrival}]
  set slow_lead [expr {$slow_first - [arrival $macro_pin slow]}]
  puts [format "cts: %s on %s leads the first of its %d registers by %.1f ps fast, %.1f ps slow" \
    $name [$net getName] [llength $feeders] $fast_lead $slow_lead]
  return $fast_lead
}

set buffer_master [$db findMaster $macro_clock_buffer]
set root_net [[$block findBTerm $scan_clock] getNet]
set index 0
set lead_buffers {}
foreach entry $macros {
  lassign $entry macro net_name

  # buffer just outside the macro, level with its pin
  set clock_iterm [$macro findITerm $macro_clock_pin]
  lassign [$clock_iterm getAvgXY] found x y
  set box [$macro getBBox]
  set offset [expr {round(1.0 * $dbu)}]
  set x [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? [$box xMin] - 2 * $offset : [$box xMax] + $offset}]
  set buffer [odb::dbInst_create $block $buffer_master clock_lead_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set lead_net [odb::dbNet_create $block clock_lead_net_$index]
  $lead_net setSigType CLOCK
  [$buffer findITerm Y] connect $lead_net
  $clock_iterm connect $lead_net
  [$buffer findITerm A] connect [$block findNet $net_name]
  lead_macro $macro $buffer [$block findNet $net_name]
  lappend lead_buffers [list $macro $buffer $net_name]
  incr index
}

# A level may leave the balancing to the tree tool instead, which evens out
# the standing tree by its own moves, judged by skew alone.
if {$clock_balance eq "tool"} {
  tool_even_clock_tree
  estimate_parasitics -placement
} else {
  # clock gates
  # The tree builder balances the branches behind clock gates only coarsely,
  # and the macro buffers load its nets a little. A gate whose registers
  # arrive, on average, more than a few ps away from the clock's mean at the
  # slow corner is moved to a tree net that makes up the difference.
  set clock_mean {}
  foreach pin [all_registers -clock [get_clocks $scan_clock] -clock_pins] {
    if {[is_sequential [get_property [get_property [get_property $pin instance] liberty_cell] name]]} {
      lappend clock_mean [arrival $pin slow]
    }
  }
  set clock_mean [mean $clock_mean]
  set ungated [tree_nets $root_net]
  set moved 0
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
    set first_net [$gate_clock getNet]
    lassign [hang_on_tree $gate_clock $root_net $gate_pin [expr {[arrival $gate_pin slow] - $offset}] {} slow 0.0] net
    if {$net eq $first_net} {
      continue
    }
    set after [expr {[mean [lmap pin $registers {arrival $pin slow}]] - $clock_mean}]
    puts [format "cts: %s moved to %s, its %d registers from %+.1f to %+.1f ps off the mean" \
      [string map {\\ {}} [$inst getName]] [$net getName] [llength $registers] $offset $after]
    incr moved
  }
  puts "cts: $moved clock gates moved"

  # leaf buffers
  # Whole branches of the register tree can also land early or late, where the
  # builder balanced them against the macro pins that were taken off. A leaf
  # buffer whose registers arrive, on average, more than the same few ps off the
  # mean is moved in the same way. The leaves that are off are found first and
  # none of them is taken as a new driver, since its own registers would then
  # stay where they are.
  set leaves {}
  foreach net $ungated {
    set driver {}
    set gated 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gated 1
      }
    }
    if {$driver eq {} || $gated || ![is_repeater [$driver getInst] {BUF*}]} {
      continue
    }
    set registers [register_clock_pins $net]
    if {[llength $registers] == 0 || [llength [tree_nets $net]] > 1} {
      continue
    }
    set offset [expr {[mean [lmap pin $registers {arrival $pin slow}]] - $clock_mean}]
    if {abs($offset) > $clock_gate_offset} {
      lappend leaves [list $net [$driver getInst] $offset]
    }
  }
  set avoid [lmap leaf $leaves {lindex $leaf 0}]
  set moved 0
  foreach leaf [lsort -real -index 2 $leaves] {
    lassign $leaf net driver offset
    set registers [register_clock_pins $net]
    set leaf_input [$driver findITerm A]
    set input_pin [sta_pin $leaf_input]
    set first_net [$leaf_input getNet]
    lassign [hang_on_tree $leaf_input $root_net $input_pin [expr {[arrival $input_pin slow] - $offset}] {} slow 0.0 $avoid] new_net
    if {$new_net eq $first_net} {
      continue
    }
    set after [expr {[mean [lmap pin $registers {arrival $pin slow}]] - $clock_mean}]
    puts [format "cts: leaf %s moved to %s, its %d registers from %+.1f to %+.1f ps off the mean" \
      [$net getName] [$new_net getName] [llength $registers] $offset $after]
    incr moved
  }
  puts "cts: $moved of [llength $leaves] leaf buffers off the mean moved"
}

foreach entry $lead_buffers {
  lassign $entry macro buffer net_name
  if {[lead_macro $macro $buffer [$block findNet $net_name]] < $least_lead} {
    error "cts: [$macro getName] leads its registers by less than $least_lead ps at the fast corner"
  }
  set_dont_touch [get_cells [$buffer getName]]
}

# scan order
# The chains were stitched by place before the tree existed, so neighbours
# often hang on different leaves, and each such link then needs hold cells
# at the fast corner. They are stitched again leaf by leaf, and the new order
# is written for the checks and the shift simulation.
restitch_by_leaf [file join $build_dir scan_chains.txt] [file join $build_dir 4_cts_scan_chains.txt]
detailed_placement

# repair
# The functional constraints hold scan_en at 0, and repairs would then leave
# its tree and the shift paths alone. The enable is freed for the repairs, so
# that shift paths get hold buffers too, and the constraints are read again
# for the reports. They are always read after the parasitics, because the
# port budgets count from the registers' mean clock arrival as timed then.
estimate_parasitics -placement
read_constraints $::env(SDC)
unset_case_analysis [get_ports $scan_enable]
report_corners cts.tree $repair_corners

proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [expr {double($slvt) / $cells}]
}

# SLVT is withheld from the repairs once the share reaches the aim.
if {[slvt_share] >= $slvt_aim} {
  set_dont_use {*_ASAP7_75t_SL}
}
repair_design
repair_timing -setup

# Where setup repair took the SLVT share past the aim, cells with slack to
# spare go back to LVT.
if {[slvt_share] > $slvt_aim} {
  set_dont_use {*_ASAP7_75t_SL}
  repair_timing -recover_power 100
}

set before [llength [$block getInsts]]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set hold_buffers [expr {[llength [$block getInsts]] - $before}]
detailed_placement
check_placement -verbose
puts [format "cts: SLVT share %.2f%% of the standard cells" [expr {100.0 * [slvt_share]}]]
if {[slvt_share] > $slvt_limit} {
  error "cts: SLVT share over [expr {100 * $slvt_limit}]%"
}

# reports
estimate_parasitics -placement
read_constraints $::env(SDC)
report_corners cts $repair_corners
write_timing_report [file join $report_dir 4_cts_timing.rpt] $repair_corners
report_clock_skew > [file join $report_dir 4_cts_skew.rpt]
report_clock_latency >> [file join $report_dir 4_cts_skew.rpt]
report_design_area
puts "cts: $hold_buffers cells added by hold repair"

# scan enable tree
set enable_nets [tree_nets [[$block findBTerm $scan_enable] getNet] {BUF* INV*}]
set largest 0
foreach net $enable_nets {
  set largest [expr {max($largest, [llength [$net getITerms]])}]
}
puts "cts: scan enable tree of [llength $enable_nets] nets, at most $largest pins on one"

write_db [file join $build_dir 4_cts.odb]
write_def [file join $build_dir 4_cts.def]
