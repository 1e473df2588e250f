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
write_def $::env(BAD_DEF)
