source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
set skip_liberty 1
source [file join $flow_dir platform.tcl]
read_def $::env(CHECK_DEF)

# eastmost bank, moved east until it overlaps the keep-out by half its width
set block [ord::get_db_block]
set eastmost {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    if {$eastmost eq {} || [[$inst getBBox] xMax] > [[$eastmost getBBox] xMax]} {
      set eastmost $inst
    }
  }
}
set keepout [lindex [$block getBlockages] 0]
lassign [$eastmost getLocation] x y
set shift [expr {[[$keepout getBBox] xMin] - [[$eastmost getBBox] xMax] + [[$eastmost getMaster] getWidth] / 2}]
$eastmost setPlacementStatus PLACED
$eastmost setLocation [expr {$x + $shift}] $y
$eastmost setPlacementStatus FIRM
puts "moved [$eastmost getName] east by [expr {$shift / double([$block getDbUnitsPerMicron])}] um"

# a standard cell moved into the keep-out's southwest corner
set box [$keepout getBBox]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setLocation [expr {[$box xMin] + [$block getDbUnitsPerMicron]}] [expr {[$box yMin] + [$block getDbUnitsPerMicron]}]
    puts "moved [$inst getName] into the keep-out"
    break
  }
}

# a crossbar pin moved to the east edge, halfway up
set bterm [$block findBTerm {xb_valid[0]}]
set die [$block getDieArea]
foreach bpin [$bterm getBPins] {
  set pin_box [lindex [$bpin getBoxes] 0]
  set layer [$pin_box getTechLayer]
  set width [$pin_box dx]
  set height [$pin_box dy]
  odb::dbBox_destroy $pin_box
  set y [expr {[$die yMin] + [$die dy] / 4}]
  odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] $y [$die xMax] [expr {$y + $height}]
}
puts "moved xb_valid\[0\] to the east edge"
write_def $::env(BAD_DEF)
