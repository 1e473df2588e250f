source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
set skip_liberty 1
source [file join $flow_dir platform.tcl]
source [file join $flow_dir scan.tcl]
read_def $::env(CHECK_DEF)

# targets
set largest_share 0.28
set slvt_suffix _ASAP7_75t_SL

set block [ord::get_db_block]
set failures 0

proc verdict {passed name detail} {
  puts [format "%s %s: %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}

# Standard cells are all placed cells but macros, taps and fillers.
set cells 0
set slvt 0
set forbidden {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  incr cells
  set name [$master getName]
  if {![string match *$slvt_suffix $name]} {
    continue
  }
  incr slvt

  # flip-flops, latches, clock gates and every cell that drives a clock net
  set clocked [expr {[is_sequential $name] || [string match ICG* $name]}]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clocked 1
    }
  }
  if {$clocked} {
    lappend forbidden "[$inst getName] ($name)"
  }
}

if {$cells == 0} {
  verdict 0 slvt.share "no standard cells in $::env(CHECK_DEF)"
} else {
  set share [expr {double($slvt) / $cells}]
  verdict [expr {$share <= $largest_share}] slvt.share [format "%d of %d standard cells are SLVT, %.2f%% (limit %.0f%%)" \
    $slvt $cells [expr {100.0 * $share}] [expr {100.0 * $largest_share}]]
}
verdict [expr {[llength $forbidden] == 0}] slvt.clocked \
  "[llength $forbidden] SLVT flip-flops, latches, clock gates or clock cells [lrange $forbidden 0 4]"

puts "check_slvt: $failures failed"
if {$failures > 0} {
  exit 1
}
