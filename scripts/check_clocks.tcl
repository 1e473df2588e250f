source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
set skip_liberty 1
source [file join $flow_dir platform.tcl]
source [file join $flow_dir corners.tcl]
source [file join $flow_dir scan.tcl]
set corner $::env(CHECK_CORNER)
read_corners [list $corner]
read_def $::env(CHECK_DEF)
# the level's own layer RC values, for nets that the parasitics leave out
source $rc_script
if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Arrivals are nominal: the derates widen every spread alike and would hide
# what the tree itself does.
unset_timing_derate

# targets
# Sign-off holds every register on a port path within 30 ps of its clock's
# mean arrival at each corner. Here every register is held to it.
set largest_offset 30.0
set largest_typical_slew 60.0
set least_macro_lead 35.0

set failures 0
proc verdict {passed name detail} {
  puts [format "%s %s: %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  return [expr {$value eq "" ? 0.0 : $value}]
}

# A built tree leaves each clock port with a root cell or a few.
set block [ord::get_db_block]
set largest_root_fanout 4

foreach clock [get_clocks *] {
  set name [get_name $clock]
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[is_sequential [get_property [get_property [get_property $pin instance] liberty_cell] name]]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    verdict 0 clocks.$name.$corner "no registers"
    continue
  }
  set root_fanout 0
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_name $source]] getNet]
    set root_fanout [expr {max($root_fanout, [llength [$net getITerms]])}]
  }
  set arrivals {}
  set slew 0.0
  foreach pin $pins {
    lappend arrivals [arrival $pin]
    set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  set arrivals [lsort -real $arrivals]
  set first [lindex $arrivals 0]
  set last [lindex $arrivals end]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set offset [expr {max($last - $mean, $mean - $first)}]
  verdict [expr {$root_fanout <= $largest_root_fanout}] clocks.$name.$corner.tree \
    [format "%d registers, %d cells on the port, insertion %.1f to %.1f ps, mean %.1f ps" \
      [llength $pins] $root_fanout $first $last $mean]
  verdict [expr {$offset <= $largest_offset}] clocks.$name.$corner.skew \
    [format "skew %.1f ps, farthest register %.1f ps from the mean (limit %.0f)" [expr {$last - $first}] $offset $largest_offset]
  if {$corner eq "typical"} {
    verdict [expr {$slew <= $largest_typical_slew}] clocks.$name.$corner.slew \
      [format "largest slew at a register clock pin %.1f ps (limit %.0f)" $slew $largest_typical_slew]
  } else {
    puts [format "INFO clocks.%s.%s.slew: largest slew at a register clock pin %.1f ps" $name $corner $slew]
  }
}

# Each macro's clock leads the first register that drives its inputs.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne $macro_clock_pin && [$iterm getNet] ne "NULL"} {
      lappend inputs [get_pins $name/[[$iterm getMTerm] getName]]
    }
  }
  set first inf
  foreach pin [get_fanin -to $inputs -startpoints_only] {
    if {[get_property $pin is_register_clock] && [get_full_name [get_property $pin instance]] ne $name} {
      set first [expr {min($first, [arrival $pin])}]
    }
  }
  if {$first == inf} {
    verdict 0 clocks.macro.$corner "no register drives $name"
    continue
  }
  set lead [expr {$first - [arrival [get_pins $name/$macro_clock_pin]]}]
  if {$corner eq "fast"} {
    verdict [expr {$lead >= $least_macro_lead}] clocks.macro.$corner \
      [format "%s leads its first register by %.1f ps (least %.0f)" $name $lead $least_macro_lead]
  } else {
    puts [format "INFO clocks.macro.%s: %s leads its first register by %.1f ps" $corner $name $lead]
  }
}

puts "check_clocks: $corner corner, $failures failed"
if {$failures > 0} {
  exit 1
}
