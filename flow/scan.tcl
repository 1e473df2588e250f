proc scan_twin {master_name} {
  # DFFHQNx2_ASAP7_75t_L gives {SDFHx2_ASAP7_75t_L 0}, DFFHQx4 gives {SDFHx4 1}
  if {![regexp {^DFF([HL])Q(N?)x([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge qn drive suffix]} {
    return {}
  }
  return [list SDF${edge}x${drive}_$suffix [expr {$qn eq ""}]]
}

proc is_sequential {master_name} {
  return [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master_name]
}

proc is_scan_flop {master_name} {
  return [string match SDF* $master_name]
}

proc swap_scan_flops {} {
  global scan_enable
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  set inverted 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![is_sequential $master_name] || [is_scan_flop $master_name]} {
      continue
    }
    set twin [scan_twin $master_name]
    if {$twin eq {}} {
      error "[$inst getName]: $master_name has no scan twin"
    }
    lassign $twin twin_name needs_inverter

    # swapMaster refuses a master with more pins, so each flop is rebuilt
    # under its own name
    set name [$inst getName]
    set clock [[$inst findITerm CLK] getNet]
    set data [[$inst findITerm D] getNet]
    set output [[$inst findITerm [expr {$needs_inverter ? "Q" : "QN"}]] getNet]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $twin_name] $name]
    [$flop findITerm CLK] connect $clock
    [$flop findITerm D] connect $data
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block ${name}_qn]
    }

    # SDFH has only QN, so a flop with Q keeps its state and gets an inverter
    if {$needs_inverter} {
      set q_net $output
      set output [odb::dbNet_create $block ${name}_qn]
      set inverter [odb::dbInst_create $block [$db findMaster INVx3_ASAP7_75t_L] ${name}_inverter]
      [$inverter findITerm A] connect $output
      [$inverter findITerm Y] connect $q_net
      incr inverted
    }
    [$flop findITerm QN] connect $output

    # SI rides on the flop's own output until the chains are stitched after
    # placement, which keeps a tie net of thousands of pins out of the placer.
    [$flop findITerm SI] connect $output
    [$flop findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flip-flops swapped to scan flip-flops, $inverted with an output inverter"
}

proc clock_source {iterm} {
  # follows a clock pin back through buffers, inverters and clock gates to a port
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set iterm [$inst findITerm A]
    } else {
      return {}
    }
  }
  return {}
}

proc instance_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc serpentine {flops} {
  # strips of about 4 um, up and down in turn, an even count so that both
  # ends of the chain face south
  if {[llength $flops] == 0} {
    return {}
  }
  set flops [lsort -integer -index 0 $flops]
  set width [expr {([lindex $flops end 0] - [lindex $flops 0 0]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set strips [expr {2 * max(1, round($width / 8.0))}]
  set count [llength $flops]
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set members [lrange $flops [expr {$strip * $count / $strips}] [expr {($strip + 1) * $count / $strips - 1}]]
    set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
    foreach flop [lsort -integer $direction -index 1 $members] {
      lappend order [lindex $flop 2]
    }
  }
  return $order
}

proc stitch_scan_chains {chain_file} {
  global scan_chains scan_clock scan_slow_clock sync_first_stage scan_out_gate scan_gate_master
  set block [ord::get_db_block]
  set db [ord::get_db]

  # flops by clock
  set fast {}
  set slow {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop [[$inst getMaster] getName]]} {
      continue
    }
    set clock [clock_source [$inst findITerm CLK]]
    set entry [concat [instance_center $inst] [list $inst]]
    if {$clock eq $scan_clock} {
      lappend fast $entry
    } elseif {$clock eq $scan_slow_clock} {
      lappend slow $entry
    } else {
      error "scan: [$inst getName] is clocked from '$clock', neither $scan_clock nor $scan_slow_clock"
    }
  }

  # columns of equal length, west to east
  set columns [expr {$scan_chains - 1}]
  set fast [lsort -integer -index 0 $fast]
  set count [llength $fast]
  set chains {}
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $count / $columns}]
    set last [expr {($column + 1) * $count / $columns - 1}]
    lappend chains [serpentine [lrange $fast $first $last]]
  }
  lappend chains [serpentine $slow]

  # no chain ends on the first stage of a synchronizer
  set reordered {}
  foreach chain $chains {
    set position [expr {[llength $chain] - 1}]
    while {$position > 0 && [matches_any [[lindex $chain $position] getName] $sync_first_stage]} {
      incr position -1
    }
    if {$position < [llength $chain] - 1} {
      set chain [concat [lrange $chain 0 [expr {$position - 1}]] [lrange $chain [expr {$position + 1}] end] \
        [list [lindex $chain $position]]]
    }
    lappend reordered $chain
  }
  set chains $reordered

  # stitching
  set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
  set stale {}
  set file [open $chain_file w]
  puts $file "# scan chains written by flow/scan.tcl: chain, position, clock, instance"
  puts $file "# every stage passes SI to QN inverted"
  for {set index 0} {$index < $scan_chains} {incr index} {
    set chain [lindex $chains $index]
    set clock [expr {$index == $scan_chains - 1 ? $scan_slow_clock : $scan_clock}]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$index\]"]
      $scan_in connect $net
    }
    set position 0
    foreach flop $chain {
      set shift_in [$flop findITerm SI]
      $shift_in disconnect
      $shift_in connect $net
      set net [[$flop findITerm QN] getNet]
      puts $file "$index $position $clock [string map {\\ {}} [$flop getName]]"
      incr position
    }

    # the RTL ties scan_out low until the chains exist
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set out_net [$scan_out getNet]
    if {$out_net eq "NULL"} {
      set out_net [odb::dbNet_create $block "scan_out\[$index\]"]
      $scan_out connect $out_net
    }
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend stale [[$iterm getInst] getName]
        $iterm disconnect
      }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm Y] connect $out_net
    lassign [[lindex $chain end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    # With the gate setting, scan_out is the chain's end ANDed with
    # test_mode, so that it stays 0 in functional mode as the RTL has it.
    if {$scan_out_gate} {
      set gate [odb::dbInst_create $block [$db findMaster $scan_gate_master] "scan_out_gate_$index"]
      set gated [odb::dbNet_create $block "scan_out_gated_$index"]
      [$gate findITerm A] connect $net
      [$gate findITerm B] connect [[$block findBTerm test_mode] getNet]
      [$gate findITerm Y] connect $gated
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      set net $gated
    }
    [$buffer findITerm A] connect $net
  }
  if {$scan_out_gate} {
    puts "scan: $scan_chains scan outputs gated with test_mode"
  }
  close $file

  # ties and buffers that drove only scan_out
  while {[llength $stale] > 0} {
    set inst [$block findInst [lindex $stale 0]]
    set stale [lrange $stale 1 end]
    if {$inst eq "NULL"} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
          set used 1
        }
      }
    }
    if {$used} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isOutputSignal]} {
        continue
      }
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          lappend stale [[$driver getInst] getName]
        }
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        $iterm disconnect
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }

  set lengths {}
  set wire 0
  foreach chain $chains {
    lappend lengths [llength $chain]
    for {set position 1} {$position < [llength $chain]} {incr position} {
      lassign [instance_center [lindex $chain $position]] x1 y1
      lassign [instance_center [lindex $chain [expr {$position - 1}]]] x0 y0
      incr wire [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
  }
  puts "scan: [llength $chains] chains stitched, lengths $lengths"
  puts [format "scan: %.0f um between neighboring flip-flops in all chains" [expr {$wire / double([$block getDbUnitsPerMicron])}]]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc read_scan_chains {chain_file} {
  # chain index to its flip-flop names, in order
  set chains {}
  set file [open $chain_file]
  while {[gets $file line] >= 0} {
    if {![string match "#*" $line]} {
      lassign $line index position clock name
      dict lappend chains $index $name
    }
  }
  close $file
  return $chains
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc restitch_by_leaf {chain_file new_file} {
  # Orders each chain again once the clock tree exists: the flip-flops of
  # one leaf net follow each other, nearest first, and the leaves follow
  # each other by their centres, nearest first from the chain's scan input.
  # Membership and ports stay as they were.
  global scan_chains scan_clock scan_slow_clock sync_first_stage
  set block [ord::get_db_block]
  set chains [read_scan_chains $chain_file]
  set file [open $new_file w]
  puts $file "# scan chains written by flow/scan.tcl after the clock tree: chain, position, clock, instance"
  puts $file "# every stage passes SI to QN inverted"
  set links 0
  for {set index 0} {$index < $scan_chains} {incr index} {
    set leaves {}
    foreach name [dict get $chains $index] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "scan: $name of chain $index is gone"
      }
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list {*}[instance_center $inst] $inst]
    }

    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set box [[lindex [$scan_in getBPins] 0] getBBox]
    set here [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set order {}
    set centers {}
    dict for {leaf members} $leaves {
      set count [llength $members]
      dict set centers $leaf [list [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / $count}] \
        [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / $count}]]
    }
    while {[dict size $leaves] > 0} {
      set nearest {}
      dict for {leaf center} $centers {
        if {[dict exists $leaves $leaf] && ($nearest eq {} || [distance $center $here] < [lindex $nearest 1])} {
          set nearest [list $leaf [distance $center $here]]
        }
      }
      set members [dict get $leaves [lindex $nearest 0]]
      dict unset leaves [lindex $nearest 0]
      while {[llength $members] > 0} {
        set best 0
        for {set member 1} {$member < [llength $members]} {incr member} {
          if {[distance [lindex $members $member] $here] < [distance [lindex $members $best] $here]} {
            set best $member
          }
        }
        set here [lindex $members $best]
        lappend order [lindex $here 2]
        set members [lreplace $members $best $best]
      }
    }

    # no chain ends on the first stage of a synchronizer
    set position [expr {[llength $order] - 1}]
    while {$position > 0 && [matches_any [[lindex $order $position] getName] $sync_first_stage]} {
      incr position -1
    }
    if {$position < [llength $order] - 1} {
      set order [concat [lrange $order 0 [expr {$position - 1}]] [lrange $order [expr {$position + 1}] end] \
        [list [lindex $order $position]]]
    }

    set clock [expr {$index == $scan_chains - 1 ? $scan_slow_clock : $scan_clock}]
    set net [$scan_in getNet]
    set position 0
    foreach flop $order {
      set shift_in [$flop findITerm SI]
      $shift_in disconnect
      $shift_in connect $net
      set net [[$flop findITerm QN] getNet]
      puts $file "$index $position $clock [string map {\\ {}} [$flop getName]]"
      incr position
    }
    set last [$block findInst "scan_out_gate_$index"]
    if {$last eq "NULL"} {
      set last [$block findInst "scan_out_buffer_$index"]
    }
    if {$last eq "NULL"} {
      error "scan: scan_out_buffer_$index is gone"
    }
    [$last findITerm A] disconnect
    [$last findITerm A] connect $net
    incr links [llength $order]
  }
  close $file

  # repeaters that served only a shift input before
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
          odb::dbNet_destroy $output
        }
        incr removed
        set found 1
      }
    }
  }
  puts "scan: $links flip-flops stitched again by clock leaf, $removed repeaters left without loads removed"
}
