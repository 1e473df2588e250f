source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
set skip_liberty 1
source [file join $flow_dir platform.tcl]
source [file join $flow_dir scan.tcl]
read_def $::env(CHECK_DEF)

# targets
set required_utilization 0.53
set utilization_tolerance 0.005
set required_aspect 1.3
set required_keepout_fraction 0.25
set channel_range {7.0 10.0}
set required_clearance 2.0
set top_signal_layer M7
set keepout_layers {M1 V1 M2 V2 M3 V3 M4 V4}
set required_chains 16
set largest_tap_distance 25
set largest_tap_reach 30

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc verdict {passed name detail} {
  puts [format "%s %s: %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}
proc microns {value} {
  return [expr {$value / double($::dbu)}]
}
proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}
proc layer_level {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

# settings
if {$utilization_judged} {
  verdict [expr {$target_utilization == $required_utilization}] settings.utilization "target $target_utilization"
} else {
  puts "INFO settings.utilization: the outline is set, so the utilization follows from it and is reported"
}
verdict [expr {$aspect_ratio == $required_aspect}] settings.aspect "aspect $aspect_ratio"
verdict [expr {$keepout_fraction == $required_keepout_fraction}] settings.keepout "side $keepout_fraction of the height"
verdict [expr {$bank_channel >= [lindex $channel_range 0] && $bank_channel <= [lindex $channel_range 1]}] \
  settings.channel "channel $bank_channel um"
verdict [expr {$tap_distance <= $largest_tap_distance}] settings.taps "tap distance $tap_distance um"
verdict [expr {$scan_chains == $required_chains}] settings.chains "$scan_chains chains"
set top_level [layer_level $top_signal_layer]
verdict [expr {[layer_level [lindex $signal_layers 1]] <= $top_level && [layer_level [lindex $clock_layers 1]] <= $top_level}] \
  settings.layers "signals [join $signal_layers -], clocks [join $clock_layers -]"

# outline
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict [expr {abs($aspect - $required_aspect) < 0.002}] outline.aspect [format "%.3f x %.3f um, %.4f:1" \
  [microns [$die dx]] [microns [$die dy]] $aspect]

# boxes that the level sets
proc box_text {values} {
  return [join [lmap value $values {format %.3f [expr {$value / double($::dbu)}]}] " "]
}
proc in_dbu {values} {
  return [lmap value $values {expr {round($value * $::dbu)}}]
}
if {$frozen_die_area ne {}} {
  set found [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  verdict [expr {$found eq [in_dbu $frozen_die_area]}] outline.die "die [box_text $found], set [box_text [in_dbu $frozen_die_area]]"
  set found [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  verdict [expr {$found eq [in_dbu $frozen_core_area]}] outline.core "core [box_text $found], set [box_text [in_dbu $frozen_core_area]]"
}

# keep-out
set side [expr {$required_keepout_fraction * [$die dy]}]
set keepout {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$keepout eq {}} {
  verdict 0 keepout.square "no placement blockage at the northeast corner"
  set keepout [list [expr {round([$die xMax] - $side)}] [expr {round([$die yMax] - $side)}] [$die xMax] [$die yMax]]
} else {
  lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1
  set width [expr {$keep_x1 - $keep_x0}]
  set height [expr {$keep_y1 - $keep_y0}]
  verdict [expr {$width >= $side && $height >= $side && $width - $side < 0.5 * $dbu && $height - $side < 0.5 * $dbu}] \
    keepout.square [format "%.3f x %.3f um for a side of %.3f um" [microns $width] [microns $height] [microns $side]]
}
lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1
if {$keepout_box ne {}} {
  verdict [expr {$keepout eq [in_dbu $keepout_box]}] keepout.box "keep-out [box_text $keepout], set [box_text [in_dbu $keepout_box]]"
}

set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $keep_x0 && [$box yMin] <= $keep_y0 && [$box xMax] >= $keep_x1 && [$box yMax] >= $keep_y1} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
set missing {}
foreach layer $keepout_layers {
  if {$layer ni $blocked} {
    lappend missing $layer
  }
}
verdict [expr {[llength $missing] == 0}] keepout.blockage "routing blockage on [join $blocked {, }][expr {[llength $missing] ? ", missing $missing" : ""}]"

set inside {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [$inst getBBox] {*}$keepout]} {
    lappend inside [$inst getName]
  }
}
verdict [expr {[llength $inside] == 0}] keepout.instances "[llength $inside] instances inside [lrange $inside 0 4]"

set rows 0
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] {*}$keepout]} {
    incr rows
  }
}
verdict [expr {$rows == 0}] keepout.rows "$rows rows inside"

set shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set names [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set names [list [[$box getTechLayer] getName]]
      }
      foreach name $names {
        if {$name in $keepout_layers && [overlaps $box {*}$keepout]} {
          incr shapes
          break
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set shape [odb::dbShape]
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set names [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set names [list [[$shape getTechLayer] getName]]
      }
      foreach name $names {
        if {$name in $keepout_layers && [$shape xMax] > $keep_x0 && [$shape yMax] > $keep_y0} {
          incr shapes
          break
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] in $keepout_layers && [overlaps $box {*}$keepout]} {
        incr shapes
      }
    }
  }
}
verdict [expr {$shapes == 0}] keepout.wires "$shapes wires, vias or pins on M1 to M4 inside"

# utilization
set cell_area 0.0
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  if {![$master isBlock] && [$inst getPlacementStatus] ne "NONE" && [$inst getPlacementStatus] ne "UNPLACED"} {
    incr placed
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set keep_in_core [expr {double(min($keep_x1, [$core xMax]) - max($keep_x0, [$core xMin])) * (min($keep_y1, [$core yMax]) - max($keep_y0, [$core yMin]))}]
set utilization [expr {$cell_area / (double([$core dx]) * [$core dy] - $keep_in_core)}]
set stage [expr {$placed > 0 ? "placed" : "floorplan"}]
if {$stage eq "floorplan" && $utilization_judged} {
  verdict [expr {abs($utilization - $required_utilization) <= $utilization_tolerance}] utilization \
    [format "%.2f%% of the core less the keep-out at the floorplan" [expr {100.0 * $utilization}]]
} elseif {$stage eq "floorplan"} {
  # a level in a fixed outline reports its utilization, and the outline bounds it
  puts [format "INFO utilization: %.2f%% of the core less the keep-out at the floorplan, in the fixed outline" \
    [expr {100.0 * $utilization}]]
} else {
  puts [format "INFO utilization: %.2f%% of the core less the keep-out when placed" [expr {100.0 * $utilization}]]
}

# taps
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
dict for {y xs} $taps {
  dict set taps $y [lsort -integer $xs]
}
set far 0
set farthest 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set nearest inf
  if {[dict exists $taps [$box yMin]]} {
    set xs [dict get $taps [$box yMin]]
    set low 0
    set high [expr {[llength $xs] - 1}]
    while {$high - $low > 1} {
      set middle [expr {($low + $high) / 2}]
      if {[lindex $xs $middle] < $x} {
        set low $middle
      } else {
        set high $middle
      }
    }
    set nearest [expr {min(abs([lindex $xs $low] - $x), abs([lindex $xs $high] - $x))}]
  }
  if {$nearest > $largest_tap_reach * $dbu} {
    incr far
  }
  if {$nearest != inf && $nearest > $farthest} {
    set farthest $nearest
  }
}
verdict [expr {$far == 0}] taps [format "%d cells farther than %g um from a tap in their row, the farthest at %.1f um" \
  $far $largest_tap_reach [microns $farthest]]

# pins
set stream_spans {}
set wrong {}
set top_level [layer_level $top_signal_layer]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend wrong "$name unplaced"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[layer_level $layer] > $top_level} {
    lappend wrong "$name on $layer"
  }
  if {[matches_any $name $west_pins]} {
    if {[$box xMin] != [$die xMin] || $layer ni $west_layers} {
      lappend wrong "$name not on the west edge in [join $west_layers /]"
    }
    if {[regexp {\[([0-9]+)\]$} $name -> index]} {
      set base [regsub {\[[0-9]+\]$} $name {}]
      dict lappend stream_spans $base [list $index $y]
    }
  } elseif {[matches_any $name $east_pins]} {
    if {[$box xMax] != [$die xMax] || $layer ni $east_layers || [$box yMax] > $keep_y0} {
      lappend wrong "$name not on the east edge below the keep-out"
    }
  } elseif {[$box yMin] != [$die yMin]} {
    lappend wrong "$name not on the south edge"
  }
}
verdict [expr {[llength $wrong] == 0}] pins.sides "[llength $wrong] misplaced [lrange $wrong 0 4]"

# streams from north to south, each bus bit in its stream's stretch
set streams 4
set stream_height [expr {double([$core dy]) / $streams}]
set wrong {}
dict for {base bits} $stream_spans {
  set width [llength $bits]
  foreach bit $bits {
    lassign $bit index y
    set stream [expr {$index * $streams / $width}]
    set top [expr {[$core yMax] - $stream * $stream_height}]
    if {$y > $top + 1 || $y < $top - $stream_height - 1} {
      lappend wrong "$base\[$index\]"
    }
  }
}
verdict [expr {[llength $wrong] == 0}] pins.streams "stream 0 north, credits beside their streams, [llength $wrong] out of place [lrange $wrong 0 4]"

# macros
proc find_macros {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}
set grid [expr {round($macro_grid * $dbu)}]
set banks [find_macros $bank_master]
set wrong {}
if {[llength $banks] != 8} {
  lappend wrong "[llength $banks] banks"
}
set previous {}
set index 0
foreach bank $banks {
  set box [$bank getBBox]
  set name [$bank getName]
  set orient [$bank getOrient]
  if {[$bank getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
    lappend wrong "$name not fixed"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend wrong "$name off the track grid"
  }
  if {[overlaps $box {*}$keepout]} {
    lappend wrong "$name in the keep-out"
  }
  if {[$box yMax] > [$core yMax] || [$core yMax] - [$box yMax] >= $grid} {
    lappend wrong "$name not at the north edge"
  }
  if {$orient ne [expr {$index % 2 ? "R0" : "MY"}]} {
    lappend wrong "$name is $orient"
  }
  if {$previous ne {}} {
    set gap [microns [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
    if {[$box yMin] != [[$previous getBBox] yMin]} {
      lappend wrong "$name out of the row"
    }
    if {$index % 2 && ($gap < [lindex $channel_range 0] || $gap > [lindex $channel_range 1])} {
      lappend wrong [format "channel before %s is %.3f um" $name $gap]
    }
    if {$index % 2 == 0 && ($gap < $macro_spacing || $gap >= $macro_spacing + $macro_grid)} {
      lappend wrong [format "%s stands %.3f um from its neighbor" $name $gap]
    }
  }
  set previous $bank
  incr index
}
if {$previous ne {}} {
  set clearance [microns [expr {$keep_x0 - [[$previous getBBox] xMax]}]]
  if {$clearance < $required_clearance || $clearance >= $required_clearance + $macro_grid} {
    lappend wrong [format "row ends %.3f um west of the keep-out" $clearance]
  }
}
verdict [expr {[llength $wrong] == 0}] macros.banks "[llength $banks] banks, pairs face each other across their channels[expr {[llength $wrong] ? ": [lrange $wrong 0 4]" : ""}]"

set descriptors [find_macros $descriptor_master]
set wrong {}
if {[llength $descriptors] != 4} {
  lappend wrong "[llength $descriptors] descriptor macros"
}
set band_top [expr {[llength $banks] ? [[[lindex $banks 0] getBBox] yMin] : [$core yMax]}]
set center [expr {([$core xMin] + [$core xMax]) / 2}]
# the two columns stand back to back about the cluster's own middle
set cluster 0
foreach descriptor $descriptors {
  set box [$descriptor getBBox]
  set cluster [expr {$cluster + ([$box xMin] + [$box xMax]) / 2.0 / [llength $descriptors]}]
}
foreach descriptor $descriptors {
  set box [$descriptor getBBox]
  set name [$descriptor getName]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend wrong "$name off the track grid"
  }
  if {[$box yMax] > $band_top || [overlaps $box {*}$keepout]} {
    lappend wrong "$name outside the logic band"
  }
  set west [expr {([$box xMin] + [$box xMax]) / 2.0 < $cluster}]
  if {[$descriptor getOrient] ne [expr {$west ? "R0" : "MY"}]} {
    lappend wrong "$name faces the middle"
  }
  if {$west ? ([$box xMax] > $cluster || $cluster - [$box xMax] >= $macro_spacing * $dbu + $grid) : ([$box xMin] < $cluster || [$box xMin] - $cluster >= $macro_spacing * $dbu + $grid)} {
    lappend wrong "$name not back to back"
  }
}
if {[llength $descriptors] > 0 && abs($cluster - $center) > $descriptor_reach * $dbu} {
  lappend wrong [format "the columns stand %.1f um from the middle" [microns [expr {abs($cluster - $center)}]]]
}
verdict [expr {[llength $wrong] == 0}] macros.descriptors [format "%d descriptor macros back to back %.1f um from the middle of the band, pins outward%s" \
  [llength $descriptors] [microns [expr {abs($cluster - $center)}]] [expr {[llength $wrong] ? ": [lrange $wrong 0 4]" : ""}]]

# places that the level sets
if {[dict size $macro_places] > 0} {
  set wrong {}
  set listed [lsort [dict keys $macro_places]]
  set found [lsort [lmap macro [concat $banks $descriptors] {$macro getName}]]
  if {$listed ne $found} {
    lappend wrong "the table names [llength $listed] macros, the layout holds [llength $found]"
  }
  foreach macro [concat $banks $descriptors] {
    set name [$macro getName]
    if {![dict exists $macro_places $name]} {
      continue
    }
    lassign [dict get $macro_places $name] x y orient
    set box [$macro getBBox]
    if {[$box xMin] != round($x * $dbu) || [$box yMin] != round($y * $dbu) || [$macro getOrient] ne $orient} {
      lappend wrong [format "%s %s at %.3f %.3f, set %s at %.3f %.3f" $name [$macro getOrient] \
        [microns [$box xMin]] [microns [$box yMin]] $orient $x $y]
    }
  }
  verdict [expr {[llength $wrong] == 0}] macros.places "[dict size $macro_places] macros at their set places[expr {[llength $wrong] ? ": [lrange $wrong 0 2]" : ""}]"
}

set overlapping 0
set macros [concat $banks $descriptors]
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set other [[lindex $macros $j] getBBox]
    if {[overlaps [[lindex $macros $i] getBBox] [$other xMin] [$other yMin] [$other xMax] [$other yMax]]} {
      incr overlapping
    }
  }
}
verdict [expr {$overlapping == 0}] macros.overlap "$overlapping overlapping pairs"

# routing layers
set high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
      incr high
      break
    }
  }
}
verdict [expr {$high == 0}] routing.layers "$high signal nets above $top_signal_layer"

# scan chains
if {$stage eq "floorplan"} {
  puts "INFO scan: not stitched before placement"
} else {
  proc next_links {net} {
    # shift pins and scan outputs behind a net, through buffers and inverters
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          lappend found $bterm
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[is_scan_flop $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend found $iterm
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name] || [passes_in_test_mode $inst $iterm]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        }
      }
    }
    return $found
  }

  # a scan output's gate passes the chain while test_mode is 1
  proc passes_in_test_mode {inst iterm} {
    if {![regexp {^AND2} [[$inst getMaster] getName]]} {
      return 0
    }
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && $other ne $iterm && [from_test_mode [$other getNet]]} {
        return 1
      }
    }
    return 0
  }

  # Repair may carry test_mode through buffers and pairs of inverters.
  proc from_test_mode {net} {
    set inverted 0
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "test_mode"} {
          return [expr {$inverted % 2 == 0}]
        }
      }
      set driver {}
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq {} || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
        return 0
      }
      if {[regexp {^(CK)?INV} [[$driver getMaster] getName]]} {
        incr inverted
      }
      set net [[$driver findITerm A] getNet]
    }
    return 0
  }

  set chains {}
  set wrong {}
  set stitched {}
  for {set index 0} {$index < $required_chains} {incr index} {
    set chain {}
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend wrong "scan_in\[$index\] missing"
      lappend chains {}
      continue
    }
    set net [$bterm getNet]
    set ended 0
    while {!$ended} {
      set links [next_links $net]
      if {[llength $links] != 1} {
        lappend wrong "chain $index branches or stops after [llength $chain] flops"
        break
      }
      set link [lindex $links 0]
      if {[string match *dbBTerm* $link]} {
        if {[$link getName] ne "scan_out\[$index\]"} {
          lappend wrong "chain $index ends at [$link getName]"
        }
        set ended 1
      } else {
        set flop [$link getInst]
        if {[dict exists $stitched [$flop getName]]} {
          lappend wrong "chain $index meets [$flop getName] twice"
          break
        }
        dict set stitched [$flop getName] $index
        lappend chain $flop
        set net [[$flop findITerm QN] getNet]
      }
    }
    lappend chains $chain
  }
  verdict [expr {[llength $wrong] == 0}] scan.stitched "[llength $chains] chains from scan_in to scan_out, lengths [lmap chain $chains {llength $chain}][expr {[llength $wrong] ? ": [lrange $wrong 0 4]" : ""}]"

  set unscanned 0
  set loose 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[is_sequential $master_name] && ![is_scan_flop $master_name]} {
      incr unscanned
    } elseif {[is_scan_flop $master_name] && ![dict exists $stitched [$inst getName]]} {
      incr loose
    }
  }
  verdict [expr {$unscanned == 0 && $loose == 0}] scan.complete "$unscanned flip-flops without scan, $loose scan flip-flops outside the chains"

  set wrong {}
  set index 0
  foreach chain $chains {
    set expected [expr {$index == $required_chains - 1 ? $scan_slow_clock : $scan_clock}]
    foreach flop $chain {
      set clock [clock_source [$flop findITerm CLK]]
      if {$clock ne $expected} {
        lappend wrong "chain $index holds [$flop getName] on '$clock'"
        break
      }
    }
    incr index
  }
  verdict [expr {[llength $wrong] == 0}] scan.clocks "chains 0 to [expr {$required_chains - 2}] on $scan_clock, chain [expr {$required_chains - 1}] on $scan_slow_clock[expr {[llength $wrong] ? ": [lrange $wrong 0 4]" : ""}]"

  set wrong {}
  set first_stages 0
  foreach inst [$block getInsts] {
    if {[matches_any [$inst getName] $sync_first_stage]} {
      incr first_stages
    }
  }
  set index 0
  foreach chain $chains {
    if {[llength $chain] > 0 && [matches_any [[lindex $chain end] getName] $sync_first_stage]} {
      lappend wrong "chain $index ends on [[lindex $chain end] getName]"
    }
    incr index
  }
  verdict [expr {$first_stages > 0 && [llength $wrong] == 0}] scan.synchronizers \
    "$first_stages synchronizer first stages, none at a chain's end[expr {[llength $wrong] ? ": [lrange $wrong 0 4]" : ""}]"

  if {[info exists ::env(CHECK_CHAINS)]} {
    set file [open $::env(CHECK_CHAINS)]
    set listed {}
    while {[gets $file line] >= 0} {
      if {[string match "#*" $line]} {
        continue
      }
      lassign $line index position clock name
      dict lappend listed $index $name
    }
    close $file
    set differ 0
    set index 0
    foreach chain $chains {
      set names [lmap flop $chain {string map {\\ {}} [$flop getName]}]
      if {![dict exists $listed $index] || [dict get $listed $index] ne $names} {
        incr differ
      }
      incr index
    }
    verdict [expr {$differ == 0}] scan.order_file "$differ chains differ from [file tail $::env(CHECK_CHAINS)]"
  }
}

puts "check_floorplan: $stage stage, $failures failed"
if {$failures > 0} {
  exit 1
}
