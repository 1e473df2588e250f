source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
set skip_liberty 1
source [file join $flow_dir platform.tcl]
read_db [file join $build_dir 6_final.odb]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set digits [expr {int(ceil(log10($dbu)))}]

proc microns {value} {
  set text [format "%.*f" $::digits [expr {$value / double($::dbu)}]]
  regsub {\.?0+$} $text {} text
  return [expr {$text eq "" || $text eq "-" ? "0" : $text}]
}
proc rect_text {box} {
  return "RECT [join [lmap value $box {microns $value}]] ;"
}

# rectangles less a rectangle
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

# keep-out
# The placement blockage at the die's northeast corner gives the box.
set keepout {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$keepout eq {}} {
  error "abstract: no keep-out blockage at the northeast corner of the die"
}
set keepout_layers {M1 M2 M3 M4}

# pins
set pins {}
set pin_shapes {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set ports {}
  foreach bpin [$bterm getBPins] {
    set shapes {}
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend shapes [list $layer $rect]
      dict lappend pin_shapes $layer $rect
    }
    lappend ports $shapes
  }
  if {[llength $ports] == 0} {
    error "abstract: [$bterm getName] has no pin shape"
  }
  lappend pins [list [$bterm getName] [$bterm getIoType] [$bterm getSigType] $ports]
}

# obstructions
# Every signal layer is blocked over the whole die but for the keep-out on
# M1 to M4, where the chip routes its sense lines. The strip along an edge
# with pins on the layer is cut around each pin by the layer's spacing, so
# that the chip's wire reaches the pin on its own layer clear of the
# obstruction.
lassign $die_box die_x0 die_y0 die_x1 die_y1
set obstructions {}
set top_level [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level < 1 || $level > $top_level} {
    continue
  }
  set name [$layer getName]
  set spacing [$layer getSpacing]
  set depth {west 0 east 0 south 0 north 0}
  set holes {}
  if {[dict exists $pin_shapes $name]} {
    foreach rect [dict get $pin_shapes $name] {
      lassign $rect x0 y0 x1 y1
      foreach {edge reach} [list west [expr {$x0 == $die_x0 ? $x1 - $die_x0 : 0}] \
                                 east [expr {$x1 == $die_x1 ? $die_x1 - $x0 : 0}] \
                                 south [expr {$y0 == $die_y0 ? $y1 - $die_y0 : 0}] \
                                 north [expr {$y1 == $die_y1 ? $die_y1 - $y0 : 0}]] {
        if {$reach > 0} {
          dict set depth $edge [expr {max([dict get $depth $edge], $reach + $spacing)}]
        }
      }
      lappend holes [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
    }
  }
  dict with depth {
    set inner_x0 [expr {$die_x0 + $west}]
    set inner_x1 [expr {$die_x1 - $east}]
    set boxes [list [list $inner_x0 [expr {$die_y0 + $south}] $inner_x1 [expr {$die_y1 - $north}]]]
    if {$west > 0} {
      lappend boxes [list $die_x0 $die_y0 $inner_x0 $die_y1]
    }
    if {$east > 0} {
      lappend boxes [list $inner_x1 $die_y0 $die_x1 $die_y1]
    }
    if {$south > 0} {
      lappend boxes [list $inner_x0 $die_y0 $inner_x1 [expr {$die_y0 + $south}]]
    }
    if {$north > 0} {
      lappend boxes [list $inner_x0 [expr {$die_y1 - $north}] $inner_x1 $die_y1]
    }
  }
  foreach hole $holes {
    set boxes [subtract $boxes $hole]
  }
  if {$name in $keepout_layers} {
    set boxes [subtract $boxes $keepout]
  }
  lappend obstructions $name [lsort -integer -index 1 [lsort -integer -index 0 $boxes]]
}

# The M8 straps of the grid are shown as they are. M9 carries the supply
# pins, and nothing else of the block lies above M7.
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
        dict lappend obstructions M8 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# abstract
set lines [list "# generated by scripts/abstract.tcl from the routed block" \
  "VERSION 5.8 ;" "BUSBITCHARS \"\[\]\" ;" "DIVIDERCHAR \"/\" ;" \
  "UNITS" "  DATABASE MICRONS $dbu ;" "END UNITS" "" \
  "MACRO $design" "  CLASS BLOCK ;" "  ORIGIN 0 0 ;" "  FOREIGN $design 0 0 ;" \
  "  SIZE [microns [$die dx]] BY [microns [$die dy]] ;"]
foreach pin $pins {
  lassign $pin name direction use ports
  lappend lines "  PIN $name" "    DIRECTION $direction ;" "    USE $use ;"
  foreach shapes $ports {
    lappend lines "    PORT"
    set current {}
    foreach shape $shapes {
      lassign $shape layer rect
      if {$layer ne $current} {
        lappend lines "      LAYER $layer ;"
        set current $layer
      }
      lappend lines "        [rect_text $rect]"
    }
    lappend lines "    END"
  }
  lappend lines "  END $name"
}
lappend lines "  OBS"
dict for {layer boxes} $obstructions {
  lappend lines "    LAYER $layer ;"
  foreach box $boxes {
    lappend lines "      [rect_text $box]"
  }
}
lappend lines "  END" "END $design" "" "END LIBRARY"

set channel [open $::env(ABSTRACT) w]
puts $channel [join $lines \n]
close $channel
puts "abstract: [llength $pins] pins, obstructions on [join [dict keys $obstructions] {, }], keep-out\
  [join [lmap value $keepout {microns $value}]] um open on [join $keepout_layers {, }]"
