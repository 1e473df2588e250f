add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch $m7_pitch -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch $m9_pitch -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch $m9_pitch -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays break the cut spacing of V6 and V8, so both get a
# wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros
# The M5 straps of the core grid run over each macro and take its M4 rails.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# bumps
# Bump sites stand on a square grid of bump_pitch, centered on the die. The
# pitch is an odd multiple of the M9 strap spacing, so that the net
# alternates from column to column, and odd rows shift by one strap, which
# makes a checkerboard of VDD and VSS. The pads of the last column of odd
# rows reach past the die edge, while their feed points stay on the straps.
# Each bump feeds its strap at four points under its pad.
proc strap_centers {net_name layer_name} {
  set centers {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend centers [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  return [lsort -integer -unique $centers]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set straps {}
foreach net {VDD VSS} {
  foreach x [strap_centers $net M9] {
    lappend straps [list $x $net]
  }
}
set straps [lsort -integer -index 0 $straps]
set strap_step [expr {[lindex $straps 1 0] - [lindex $straps 0 0]}]
set stride [expr {round($bump_pitch * $dbu / $strap_step)}]
set pad_half [expr {round($bump_pad / 2 * $dbu)}]
set die [$block getDieArea]
set pitch [expr {$stride * $strap_step}]
set rows [expr {([$die dy] - 2 * $pad_half) / $pitch + 1}]
set row0 [expr {[$die yMin] + ([$die dy] - ($rows - 1) * $pitch) / 2}]
set columns [expr {([$die dx] - 2 * $pad_half - $strap_step) / $pitch + 1}]
set first [expr {[$die xMin] + ([$die dx] - ($columns - 1) * $pitch - $strap_step) / 2}]
set strap0 0
while {[lindex $straps [expr {$strap0 + 1}] 0] <= $first} {
  incr strap0
}
if {$first - [lindex $straps $strap0 0] > [lindex $straps [expr {$strap0 + 1}] 0] - $first} {
  incr strap0
}
set sources {VDD {} VSS {}}
set bumps {VDD 0 VSS 0}
for {set row 0} {$row < $rows} {incr row} {
  set y [expr {$row0 + $row * $pitch}]
  for {set column 0} {$column < $columns} {incr column} {
    lassign [lindex $straps [expr {$strap0 + $row % 2 + $column * $stride}]] x net
    if {$x eq {} || $x > [[$block getCoreArea] xMax]} {
      continue
    }
    dict incr bumps $net
    foreach offset {-0.375 -0.125 0.125 0.375} {
      dict lappend sources $net [list $x [expr {round($y + $offset * 2 * $pad_half)}]]
    }
  }
}

set file [open [file join $build_dir power_sources.toml] w]
puts $file "# written by flow/pdn.tcl for the \[power\] table of the sign-off configuration"
puts $file "# $rows rows of VDD and VSS bumps alternating at $bump_pitch um, odd rows shifted by one M9 strap"
puts $file "# ([expr {$strap_step / double($dbu)}] um), four feed points on the strap under each $bump_pad um pad"
foreach net {VDD VSS} {
  set points [lmap point [dict get $sources $net] {
    format {["M9", %.3f, %.3f]} [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]
  }]
  puts $file "sources.$net = \[\n  [join $points ",\n  "],\n\]"
}
close $file
puts "pdn: [dict get $bumps VDD] VDD and [dict get $bumps VSS] VSS bumps on a $bump_pitch um checkerboard"
