source [file join [file dirname [file normalize [info script]]] settings.tcl]
source [file join $flow_dir platform.tcl]
source [file join $flow_dir scan.tcl]
set_thread_count $threads
file mkdir $build_dir $report_dir

read_verilog $::env(NETLIST)
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# cell area
# Flip-flops count at the size of their scan twins, which replace them below,
# so that the utilization holds after the swap.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne {}} {
    set master [[ord::get_db] findMaster [lindex $twin 0]]
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# outline
# The keep-out is a quarter of the die height on a side, at the die's
# northeast corner. The die is solved so that cells and macros fill the target
# share of the core less the keep-out, then snapped to whole row pairs.
set needed [expr {($cell_area + $macro_area) / $target_utilization}]
set row_pair 0.54
set site_width 0.054
if {$frozen_die_area eq {}} {
  set low [expr {4.0 * $core_margin_x + 1.0}]
  set high 10000.0
  for {set step 0} {$step < 100} {incr step} {
    set height [expr {($low + $high) / 2.0}]
    set core_height [expr {$height - 2.0 * $core_margin_y}]
    set side [expr {$keepout_fraction * $height}]
    set free [expr {$aspect_ratio * $core_height * $core_height - ($side - $core_margin_x) * ($side - $core_margin_y)}]
    if {$free < $needed} {
      set low $height
    } else {
      set high $height
    }
  }
  set core_height [expr {$row_pair * round(($height - 2.0 * $core_margin_y) / $row_pair)}]
  set core_width [expr {$site_width * round($aspect_ratio * $core_height / $site_width)}]
  set die_area [list 0 0 [expr {$core_width + 2.0 * $core_margin_x}] [expr {$core_height + 2.0 * $core_margin_y}]]
  set core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
} else {
  set die_area $frozen_die_area
  set core_area $frozen_core_area
}
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source [file join $platform_dir openRoad make_tracks.tcl]

lassign [lmap value $die_area {expr {round($value * $dbu)}}] die_x0 die_y0 die_x1 die_y1
lassign [lmap value $core_area {expr {round($value * $dbu)}}] core_x0 core_y0 core_x1 core_y1

# keep-out
# Its west and south edges are snapped outward to the site and row grid.
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($row_pair / 2 * $dbu)}]
# A level in a fixed slot sets the box instead, which must then stand at the
# die's northeast corner on the same grid.
if {$keepout_box eq {}} {
  set side [expr {round($keepout_fraction * ($die_y1 - $die_y0))}]
  set keep_x0 [expr {$core_x0 + (($die_x1 - $side - $core_x0) / $site_dbu) * $site_dbu}]
  set keep_y0 [expr {$core_y0 + (($die_y1 - $side - $core_y0) / $row_dbu) * $row_dbu}]
} else {
  lassign [lmap value $keepout_box {expr {round($value * $dbu)}}] keep_x0 keep_y0 keep_x1 keep_y1
  if {$keep_x1 != $die_x1 || $keep_y1 != $die_y1 || ($keep_x0 - $core_x0) % $site_dbu || ($keep_y0 - $core_y0) % $row_dbu} {
    error "floorplan: the keep-out box {$keepout_box} is not at the die's northeast corner on the site and row grid"
  }
}
set keepout [list $keep_x0 $keep_y0 $die_x1 $die_y1]

# The row just below the square is cut too, because its upper rail would
# otherwise lie half inside the M1 and M2 blockage.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < $keep_y0 || [$box xMax] <= $keep_x0} {
    continue
  }
  set name [$row getName]
  set site_master [$row getSite]
  lassign [$row getOrigin] x y
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {($keep_x0 - $x) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site_master $x $y $orient HORIZONTAL $sites $spacing
}
odb::dbBlockage_create $block {*}$keepout
set tech [[ord::get_db] getTech]
foreach layer {M1 V1 M2 V2 M3 V3 M4 V4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout
}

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
proc snap {value grid} {
  return [expr {int(floor(double($value) / $grid)) * $grid}]
}
set grid [expr {round($macro_grid * $dbu)}]

# Macros that stand side by side keep the M4 spacing of wide metal between
# their obstructions, or the router marks every pair. The gap is rounded up
# so that the next macro lands on the grid.
proc grid_gap {width grid spacing} {
  set gap [expr {($grid - $width % $grid) % $grid}]
  while {$gap < $spacing} {
    incr gap $grid
  }
  return $gap
}
set spacing [expr {round($macro_spacing * $dbu)}]

# bank row
# Bank 2m is mirrored so that its pins face east, across the channel, to the
# pins of bank 2m+1. The channel is rounded down and the back-to-back gap up
# so that every bank lands with its M4 pins on the track grid.
set banks [find_macros $bank_master]
set bank_master_db [[lindex $banks 0] getMaster]
set bank_width [$bank_master_db getWidth]
set bank_height [$bank_master_db getHeight]
set channel [expr {[snap [expr {$bank_width + round($bank_channel * $dbu)}] $grid] - $bank_width}]
set back_gap [grid_gap $bank_width $grid $spacing]
set row_length [expr {8 * $bank_width + 4 * $channel + 3 * $back_gap}]
set row_east [expr {$keep_x0 - round($keepout_clearance * $dbu)}]
set row_west [snap [expr {$row_east - $row_length}] $grid]
set bank_y [snap [expr {$core_y1 - $bank_height}] $grid]
set pair_pitch [expr {2 * $bank_width + $channel + $back_gap}]
set index 0
foreach bank $banks {
  set x [expr {$row_west + ($index / 2) * $pair_pitch + ($index % 2) * ($bank_width + $channel)}]
  place_macro -macro_name [$bank getName] -location [list [microns $x] [microns $bank_y]] \
    -orientation [expr {$index % 2 ? "R0" : "MY"}] -exact
  incr index
}
puts [format "floorplan: bank row x %.3f to %.3f um, y %.3f um, channels %.3f um" \
  [microns $row_west] [microns [expr {$row_west + $row_length}]] [microns $bank_y] [microns $channel]]

# descriptor macros
# Two back-to-back columns in the middle of the logic band: the west column
# faces west and the east column east, into the flow state on either side.
set descriptors [find_macros $descriptor_master]
set descriptor_master_db [[lindex $descriptors 0] getMaster]
set descriptor_width [$descriptor_master_db getWidth]
set descriptor_height [snap [expr {[$descriptor_master_db getHeight] + $spacing + $grid - 1}] $grid]
set descriptor_gap [grid_gap $descriptor_width $grid $spacing]
set band_top [expr {$bank_y - round($macro_halo * $dbu)}]
set center_x [expr {($core_x0 + $core_x1) / 2}]
set center_y [expr {($core_y0 + $band_top) / 2}]
set cluster_x [snap [expr {$center_x - $descriptor_width - $descriptor_gap / 2}] $grid]
set cluster_y [snap [expr {$center_y - $descriptor_height}] $grid]
set index 0
foreach descriptor $descriptors {
  set column [expr {$index % 2}]
  set x [expr {$cluster_x + $column * ($descriptor_width + $descriptor_gap)}]
  set y [expr {$cluster_y + (1 - $index / 2) * $descriptor_height}]
  place_macro -macro_name [$descriptor getName] -location [list [microns $x] [microns $y]] \
    -orientation [expr {$column ? "MY" : "R0"}] -exact
  incr index
}
# A level may set every macro's place in a table, which then wins over the
# places derived above.
if {[dict size $macro_places] > 0} {
  set listed [lsort [dict keys $macro_places]]
  set found [lsort [lmap macro [concat $banks $descriptors] {$macro getName}]]
  if {$listed ne $found} {
    error "floorplan: the macro table names {$listed}, the netlist holds {$found}"
  }
  foreach macro [concat $banks $descriptors] {
    lassign [dict get $macro_places [$macro getName]] x y orient
    $macro setPlacementStatus PLACED
    place_macro -macro_name [$macro getName] -location [list $x $y] -orientation $orient -exact
  }
}
foreach macro [concat $banks $descriptors] {
  $macro setPlacementStatus FIRM
  set box [$macro getBBox]
  puts [format "floorplan: %s %s at %.3f %.3f um" [$macro getName] [$macro getOrient] \
    [microns [$box xMin]] [microns [$box yMin]]]
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
proc track {position layer} {
  # nearest track of a layer, across its preferred direction
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set grid [[ord::get_db_block] findTrackGrid $tech_layer]
  if {[$tech_layer getDirection] eq "HORIZONTAL"} {
    set origin [lindex [$grid getGridPatternY 0] 0]
    set pitch [lindex [$grid getGridPatternY 0] 2]
  } else {
    set origin [lindex [$grid getGridPatternX 0] 0]
    set pitch [lindex [$grid getGridPatternX 0] 2]
  }
  return [expr {$origin + round(double($position - $origin) / $pitch) * $pitch}]
}
proc place_edge {ports edge layers from to} {
  # spreads ports evenly from one end of an edge to the other, layers in turn
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set count [llength $ports]
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set position [track [expr {$from + ($to - $from) * ($index + 0.5) / $count}] $layer]
    switch $edge {
      west  {set location [list [$die xMin] $position]}
      east  {set location [list [$die xMax] $position]}
      south {set location [list $position [$die yMin]]}
    }
    place_pin -pin_name $port -layer $layer -location [lmap value $location {microns $value}] -force_to_die_boundary
    incr index
  }
}
proc bus_index {name} {
  if {[regexp {\[([0-9]+)\]$} $name -> index]} {
    return $index
  }
  return 0
}
proc bus_width {name} {
  global bus_widths
  return [dict get $bus_widths [regsub {\[[0-9]+\]$} $name {}]]
}

set bus_widths {}
foreach bterm [$block getBTerms] {
  dict incr bus_widths [regsub {\[[0-9]+\]$} [$bterm getName] {}]
}
set west {}
set east {}
set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[matches_any $name $west_pins]} {
    lappend west $name
  } elseif {[matches_any $name $east_pins]} {
    lappend east $name
  } else {
    lappend south $name
  }
}

# west edge
# Four crossbar streams from north to south. Bit i of a bus of width w belongs
# to stream 4i/w, and each stream's single-bit ports come before its data.
set streams 4
set stream_height [expr {($core_y1 - $core_y0) / $streams}]
for {set stream 0} {$stream < $streams} {incr stream} {
  set control {}
  set data {}
  foreach name $west {
    set width [bus_width $name]
    if {$width < $streams || [bus_index $name] * $streams / $width != $stream} {
      continue
    }
    if {$width == $streams} {
      lappend control $name
    } else {
      lappend data $name
    }
  }
  set ordered [concat [lsort $control] [lsort -decreasing -command {apply {{a b} {expr {[bus_index $a] - [bus_index $b]}}}} $data]]
  set top [expr {$core_y1 - $stream * $stream_height}]
  place_edge $ordered west $west_layers $top [expr {$top - $stream_height}]
}

# east edge, below the keep-out
set east_control {}
set east_data {}
foreach name $east {
  if {[bus_width $name] > 1} {
    lappend east_data $name
  } else {
    lappend east_control $name
  }
}
set east [concat [lsort $east_control] [lsort -decreasing -command {apply {{a b} {expr {[bus_index $a] - [bus_index $b]}}}} $east_data]]
place_edge $east east $east_layers [expr {$keep_y0 - round($macro_halo * $dbu)}] $core_y0

# south edge
# Control, clocks and the slow chain in the middle, the other chains' ports
# spread over the rest in chain order so that each sits near its column.
set chain_ports {}
set middle {}
foreach name $south {
  if {[regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> direction chain] && $chain < $scan_chains - 1} {
    lappend chain_ports $name
  } else {
    lappend middle $name
  }
}
set chain_ports [lsort -command {apply {{a b} {
  set order [expr {[bus_index $a] - [bus_index $b]}]
  expr {$order != 0 ? $order : [string compare $a $b]}
}}} $chain_ports]
set pitch [expr {10 * round(0.048 * $dbu)}]
set middle_width [expr {[llength $middle] * $pitch}]
set middle_x0 [expr {$center_x - $middle_width / 2}]
place_edge $middle south $south_layers $middle_x0 [expr {$middle_x0 + $middle_width}]
set west_chains [expr {($scan_chains - 1) / 2}]
set split [expr {2 * $west_chains}]
place_edge [lrange $chain_ports 0 [expr {$split - 1}]] south $south_layers $core_x0 [expr {$middle_x0 - $pitch}]
place_edge [lrange $chain_ports $split end] south $south_layers [expr {$middle_x0 + $middle_width + $pitch}] $core_x1

# scan flip-flops
swap_scan_flops

# power grid
source [file join $flow_dir pdn.tcl]

# checks
set failures 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    if {[$box xMax] > $keep_x0 && [$box yMax] > $keep_y0} {
      puts "floorplan: error: [$inst getName] lies in the keep-out"
      incr failures
    }
  }
  if {[[$inst getMaster] isBlock] && ([$box xMin] < $core_x0 || [$box xMax] > $core_x1 || [$box yMin] < $core_y0 || [$box yMax] > $core_y1)} {
    puts "floorplan: error: [$inst getName] leaves the core"
    incr failures
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > $keep_x0 && [$box yMax] > $keep_y0} {
    puts "floorplan: error: row [$row getName] reaches into the keep-out"
    incr failures
  }
}
set macros [concat $banks $descriptors]
foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
      puts "floorplan: error: [$first getName] overlaps [$second getName]"
      incr failures
    }
  }
}

# utilization
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set keep_in_core [expr {[microns [expr {$core_x1 - $keep_x0}]] * [microns [expr {$core_y1 - $keep_y0}]]}]
set free_area [expr {[microns [expr {$core_x1 - $core_x0}]] * [microns [expr {$core_y1 - $core_y0}]] - $keep_in_core}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, keep-out %.3f x %.3f um at %.3f %.3f" \
  [microns $die_x1] [microns $die_y1] [microns [expr {$core_x1 - $core_x0}]] [microns [expr {$core_y1 - $core_y0}]] \
  [microns [expr {$die_x1 - $keep_x0}]] [microns [expr {$die_y1 - $keep_y0}]] [microns $keep_x0] [microns $keep_y0]]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core less keep-out %.1f um2, utilization %.2f%%" \
  [expr {$placed_area - $macro_area}] $macro_area $free_area [expr {100.0 * $placed_area / $free_area}]]
puts "floorplan: to freeze, set frozen_die_area {[lmap v $die_area {format %.3f $v}]} and frozen_core_area {[lmap v $core_area {format %.3f $v}]}"

if {$failures > 0} {
  error "floorplan: $failures errors"
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db [file join $build_dir 2_floorplan.odb]
write_def [file join $build_dir 2_floorplan.def]
