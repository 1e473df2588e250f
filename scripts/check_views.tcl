source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
set skip_liberty 1
source [file join $flow_dir corners.tcl]
source [file join $flow_dir timing.tcl]
source [file join $flow_dir scan.tcl]

# port paths compared between the block and its Liberty model
# The model's arcs are tables over slew and load, read between their points,
# which moved an output path by up to 0.5 ps at SS, so 1 ps is allowed.
set corner slow
set input_ports  {xb_data[0] xb_valid[3] eg_ready apb_pwdata[5]}
set output_ports {eg_data[0] eg_valid xb_credit[1] apb_prdata[3]}
set tolerance 1.0

set views [file join $build_dir handoff]
set work $::env(CHECK_WORK)
file mkdir $work
set failures 0

proc verdict {passed name detail} {
  puts [format "%s %s: %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}
proc microns {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}
proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc overlap_area {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}
proc inside {box outer} {
  lassign $box x0 y0 x1 y1
  lassign $outer ox0 oy0 ox1 oy1
  return [expr {$x0 >= $ox0 && $y0 >= $oy0 && $x1 <= $ox1 && $y1 <= $oy1}]
}
proc subtract {boxes hole} {
  lassign $hole hx0 hy0 hx1 hy1
  set result {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
      lappend result $box
      continue
    }
    if {$hy0 > $y0} {
      lappend result [list $x0 $y0 $x1 $hy0]
    }
    if {$hy1 < $y1} {
      lappend result [list $x0 $hy1 $x1 $y1]
    }
    set cy0 [expr {max($y0, $hy0)}]
    set cy1 [expr {min($y1, $hy1)}]
    if {$hx0 > $x0} {
      lappend result [list $x0 $cy0 $hx0 $cy1]
    }
    if {$hx1 < $x1} {
      lappend result [list $hx1 $cy0 $x1 $cy1]
    }
  }
  return $result
}

# The constraints of the views, with port delays counted from the clock
# ports, since the model has no register pin to refer to. The model's own
# session leaves out the commands that name cells inside the block.
proc port_constraints {file inside_names} {
  set channel [open [file join $::views ${::design}_views.sdc]]
  set text [read $channel]
  close $channel
  regsub -all { -reference_pin \[get_pins \{[^\}]*\}\]} $text {} text
  if {!$inside_names} {
    set text [join [lsearch -all -inline -not [split $text \n] {*get_lib_cells*}] \n]
  }
  set channel [open $file w]
  puts $channel $text
  close $channel
  read_constraints $file
}
proc port_slacks {} {
  set figures {}
  foreach name [concat $::input_ports $::output_ports] {
    set port [get_ports $name]
    dict set figures $name [list [get_property $port slack_max] [get_property $port slack_min]]
  }
  return $figures
}

if {$::env(CHECK_STEP) eq "layout"} {
  # abstract beside the routed layout
  source [file join $flow_dir platform.tcl]
  set abstract [expr {[info exists ::env(CHECK_LEF)] ? $::env(CHECK_LEF) : [file join $views $design.lef]}]
  read_lef $abstract
  read_def [file join $build_dir 6_final.def]
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set die [box_list [$block getDieArea]]
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    error "check_views: $abstract has no macro $design"
  }

  verdict [expr {[$master getWidth] == [[$block getDieArea] dx] && [$master getHeight] == [[$block getDieArea] dy]}] \
    abstract.size "[microns [$master getWidth]] x [microns [$master getHeight]] um"

  # pins by name, layer and box
  set layout_pins {}
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] {*}[box_list $box]]
      }
    }
    dict set layout_pins [$bterm getName] [lsort $shapes]
  }
  set abstract_pins {}
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] {*}[box_list $box]]
      }
    }
    dict set abstract_pins [$mterm getName] [lsort $shapes]
  }
  set differing {}
  foreach name [lsort -unique [concat [dict keys $layout_pins] [dict keys $abstract_pins]]] {
    if {![dict exists $layout_pins $name] || ![dict exists $abstract_pins $name]
        || [dict get $layout_pins $name] ne [dict get $abstract_pins $name]} {
      lappend differing $name
    }
  }
  verdict [expr {[llength $differing] == 0}] abstract.pins \
    "[dict size $abstract_pins] pins against [dict size $layout_pins] in the layout, [llength $differing] differ[expr {[llength $differing] ? ", [join [lrange $differing 0 4]]" : ""}]"

  # edges and layers of the pin table
  lassign $die die_x0 die_y0 die_x1 die_y1
  set misplaced {}
  dict for {name shapes} $abstract_pins {
    if {$name in {VDD VSS}} {
      continue
    }
    if {[matches_any $name $west_pins]} {
      set edge west
      set layers $west_layers
    } elseif {[matches_any $name $east_pins]} {
      set edge east
      set layers $east_layers
    } else {
      set edge south
      set layers $south_layers
    }
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      set touches [dict get [list west [expr {$x0 == $die_x0}] east [expr {$x1 == $die_x1}] south [expr {$y0 == $die_y0}]] $edge]
      if {!$touches || $layer ni $layers} {
        lappend misplaced $name
      }
    }
  }
  verdict [expr {[llength $misplaced] == 0}] abstract.sides "[llength $misplaced] pins off their edge or layer[expr {[llength $misplaced] ? ", [join [lrange $misplaced 0 4]]" : ""}]"

  # obstructions
  set keepout {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == $die_x1 && [$box yMax] == $die_y1} {
      set keepout [box_list $box]
    }
  }
  if {$keepout eq {}} {
    error "check_views: the layout has no keep-out blockage at the northeast corner"
  }
  set obstructions {}
  foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [box_list $box]
  }
  set open_layers {M1 M2 M3 M4}
  set covered_layers {M5 M6 M7}

  set blocked {}
  foreach layer $open_layers {
    if {[dict exists $obstructions $layer]} {
      foreach box [dict get $obstructions $layer] {
        if {[overlap_area $box $keepout] > 0} {
          lappend blocked $layer
          break
        }
      }
    }
  }
  verdict [expr {[llength $blocked] == 0}] keepout.open "obstructions inside the keep-out on [expr {[llength $blocked] ? [join $blocked {, }] : "none of [join $open_layers {, }]"}]"

  set uncovered {}
  foreach layer $covered_layers {
    set rest [list $keepout]
    if {[dict exists $obstructions $layer]} {
      foreach box [dict get $obstructions $layer] {
        set rest [subtract $rest $box]
      }
    }
    if {[llength $rest]} {
      lappend uncovered $layer
    }
  }
  verdict [expr {[llength $uncovered] == 0}] keepout.covered \
    "keep-out obstructed on [join [lmap layer $covered_layers {expr {$layer in $uncovered ? "" : $layer}}]][expr {[llength $uncovered] ? ", open on [join $uncovered {, }]" : ""}]"

  # Outside the keep-out every signal layer is blocked but within a pitch of
  # a pin on it, and no obstruction touches a pin on its own layer.
  set pin_boxes {}
  dict for {name shapes} $abstract_pins {
    foreach shape $shapes {
      dict lappend pin_boxes [lindex $shape 0] [lrange $shape 1 end]
    }
  }
  set gaps {}
  set touching {}
  foreach layer [concat $open_layers $covered_layers] {
    set rest [list $die]
    if {$layer in $open_layers} {
      set rest [subtract $rest $keepout]
    }
    set boxes [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
    foreach box $boxes {
      set rest [subtract $rest $box]
    }
    set pins [expr {[dict exists $pin_boxes $layer] ? [dict get $pin_boxes $layer] : {}}]
    set pitch [[$tech findLayer $layer] getPitch]
    foreach piece $rest {
      set near 0
      foreach pin $pins {
        lassign $pin x0 y0 x1 y1
        if {[inside $piece [list [expr {$x0 - $pitch}] [expr {$y0 - $pitch}] [expr {$x1 + $pitch}] [expr {$y1 + $pitch}]]]} {
          set near 1
          break
        }
      }
      if {!$near} {
        lappend gaps "$layer [join [lmap value $piece {microns $value}]]"
      }
    }
    foreach pin $pins {
      foreach box $boxes {
        if {[overlap_area $pin $box] > 0} {
          lappend touching $layer
          break
        }
      }
    }
  }
  verdict [expr {[llength $gaps] == 0}] obstructions.cover "[llength $gaps] openings on M1 to M7 away from pins and keep-out[join [lmap gap [lrange $gaps 0 2] {string cat " (" $gap ")"}] ""]"
  verdict [expr {[llength $touching] == 0}] obstructions.pins "[llength $touching] pins under an obstruction on their layer"

  # the block's own timing of the port paths
  read_corners [list $corner]
  read_spef [file join $build_dir 6_final.spef]
  port_constraints [file join $work ports_layout.sdc] 1
  set channel [open [file join $work block_slacks.txt] w]
  dict for {name slacks} [port_slacks] {
    puts $channel "$name $slacks"
  }
  close $channel

  # wrapper that instantiates the model under the block's port names
  set widths {}
  set directions {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set bus $name
    set index -1
    regexp {^(.*)\[([0-9]+)\]$} $name -> bus index
    dict set directions $bus [string tolower [$bterm getIoType]]
    if {![dict exists $widths $bus] || [dict get $widths $bus] < $index} {
      dict set widths $bus $index
    }
  }
  set channel [open [file join $work wrapper.v] w]
  puts $channel "module ${design}_wrapper ([join [dict keys $widths] {, }]);"
  dict for {bus index} $widths {
    puts $channel "  [dict get $directions $bus] [expr {$index >= 0 ? "\[$index:0\] " : ""}]$bus;"
  }
  puts $channel "  $design block ([join [lmap bus [dict keys $widths] {string cat . $bus ( $bus )}] {, }]);"
  puts $channel "endmodule"
  close $channel
} else {
  # the model's timing of the same paths, at the same corner
  # The model is linked from its Liberty alone, without the kit's LEF.
  read_liberty [expr {[info exists ::env(CHECK_LIB)] ? $::env(CHECK_LIB) : [file join $views ${design}_$corner.lib]}]
  read_verilog [file join $work wrapper.v]
  link_design ${design}_wrapper
  port_constraints [file join $work ports_model.sdc] 0
  set model [port_slacks]
  set channel [open [file join $work block_slacks.txt]]
  set block_slacks [read $channel]
  close $channel
  foreach {name setup hold} $block_slacks {
    lassign [dict get $model $name] model_setup model_hold
    set kind [expr {$name in $input_ports ? "input" : "output"}]
    set worst [expr {max(abs($model_setup - $setup), abs($model_hold - $hold))}]
    verdict [expr {$worst <= $tolerance}] liberty.$name [format \
      "%s setup slack %.2f ps in the model, %.2f in the block, hold %.2f and %.2f, %.2f apart (at most %.1f)" \
      $kind $model_setup $setup $model_hold $hold $worst $tolerance]
  }
}

puts "check_views: $::env(CHECK_STEP) step, $failures failed"
if {$failures > 0} {
  exit 1
}
