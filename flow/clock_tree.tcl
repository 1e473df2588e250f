proc arrival {pin corner} {
  # late rising arrival of the clock at a pin in one corner
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "no clock arrival at [get_full_name $pin] in $corner"
  }
  return $late
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc is_repeater {inst kinds} {
  # buffers or inverters of a tree, not those that tie macros or gates to it
  set master_name [[$inst getMaster] getName]
  foreach kind $kinds {
    if {[string match $kind $master_name] && ![string match clock_lead* [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc tree_nets {net {kinds {BUF*}}} {
  # the net and the nets behind its repeaters, stopping at clock gates
  set found [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_repeater $inst $kinds]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[tree_nets $output $kinds]
      }
    }
  }
  return $found
}

proc register_clock_pins {net} {
  # register clock pins behind a net, through buffers
  set found {}
  foreach net [tree_nets $net] {
    foreach iterm [$net getITerms] {
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && [is_sequential $master_name]} {
        lappend found [sta_pin $iterm]
      }
    }
  }
  return $found
}

proc macro_feeders {macro clock_pin} {
  # clock pins of the registers that drive a macro's inputs
  set name [string map {\\ {}} [$macro getName]]
  set inputs {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne $clock_pin && [$iterm getNet] ne "NULL"} {
      lappend inputs [sta_pin $iterm]
    }
  }
  set feeders {}
  foreach pin [get_fanin -to $inputs -startpoints_only] {
    if {[get_property $pin is_register_clock] && [get_full_name [get_property $pin instance]] ne $name} {
      lappend feeders $pin
    }
  }
  return $feeders
}

# Moves a pin onto the net of a tree whose arrival, plus the delay behind
# the pin, comes nearest the wanted arrival at the measured pin. Nets are
# priced by their miss plus 0.5 ps a micron of new wire on the tree, and
# none may arrive after the latest arrival, if one is given. Nets nearer
# than 30 um are tried first, so that the tree's other branches slow down
# little. The delay is first taken as given, then as the last try measured,
# and the best try, or the pin's own net, is kept. Nets in avoid are never
# tried. Returns the net and the arrival.
proc hang_on_tree {iterm root measured wanted latest corner delay {avoid {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  set nets {}
  foreach net [tree_nets $root] {
    if {[lsearch -exact $avoid $net] >= 0} {
      continue
    }
    set best {}
    foreach pin_iterm [$net getITerms] {
      if {$pin_iterm eq $iterm} {
        continue
      }
      lassign [$pin_iterm getAvgXY] found pin_x pin_y
      set distance [expr {(abs($pin_x - $x) + abs($pin_y - $y)) / double($dbu)}]
      if {$best eq {} || $distance < [lindex $best 1]} {
        set best [list $pin_iterm $distance]
      }
    }
    if {$best ne {}} {
      lappend nets [list $net {*}$best]
    }
  }

  set reach 30.0
  set arrivals {}
  set tries [dict create [$iterm getNet] [arrival $measured $corner]]
  for {set attempt 0} {$attempt < 6 && $reach <= 240.0} {incr attempt} {
    set best {}
    foreach candidate $nets {
      lassign $candidate net pin_iterm distance
      if {$distance > $reach || [dict exists $tries $net]} {
        continue
      }
      if {![dict exists $arrivals $net]} {
        dict set arrivals $net [arrival [sta_pin $pin_iterm] $corner]
      }
      set predicted [expr {[dict get $arrivals $net] + $delay}]
      if {$latest ne {} && $predicted > $latest} {
        continue
      }
      set cost [expr {abs($predicted - $wanted) + 0.5 * $distance}]
      if {$best eq {} || $cost < [lindex $best 3]} {
        set best [list $net $pin_iterm $distance $cost]
      }
    }
    if {$best eq {}} {
      set reach [expr {2 * $reach}]
      incr attempt -1
      continue
    }
    set net [lindex $best 0]
    $iterm disconnect
    $iterm connect $net
    estimate_parasitics -placement
    set now [arrival $measured $corner]
    dict set tries $net $now
    set delay [expr {$now - [dict get $arrivals $net]}]
    if {abs($now - $wanted) < 5.0 && ($latest eq {} || $now <= $latest)} {
      break
    }
  }

  set best {}
  dict for {net now} $tries {
    set cost [expr {abs($now - $wanted)}]
    if {$latest ne {} && $now > $latest} {
      set cost [expr {1000 + $now - $latest}]
    }
    if {$best eq {} || $cost < [lindex $best 2]} {
      set best [list $net $now $cost]
    }
  }
  if {$best eq {}} {
    return {}
  }
  lassign $best net now
  if {[$iterm getNet] ne $net} {
    $iterm disconnect
    $iterm connect $net
    estimate_parasitics -placement
  }
  return [list $net $now]
}

# Moves a pin of a routed tree to the net that, by the arrivals at hand,
# brings the measured pin nearest the wanted arrival, taking the delay from
# the pin to the measured pin as it stands. Nets whose nearest pin lies more
# than 60 um away are not tried, and none may arrive after the latest
# arrival, if one is given. The pin stays where it is unless the move gains
# at least 2 ps. Returns the old and the new net, or nothing.
proc retap {iterm root measured wanted latest corner} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set now [arrival $measured $corner]
  set delay [expr {$now - [arrival [sta_pin $iterm] $corner]}]
  lassign [$iterm getAvgXY] found x y
  set best [list {} [expr {abs($now - $wanted) - 2.0}]]
  if {$latest ne {} && $now > $latest} {
    set best [list {} inf]
  }
  foreach net [tree_nets $root] {
    if {$net eq [$iterm getNet]} {
      continue
    }
    set nearest {}
    foreach pin_iterm [$net getITerms] {
      lassign [$pin_iterm getAvgXY] found pin_x pin_y
      set distance [expr {(abs($pin_x - $x) + abs($pin_y - $y)) / double($dbu)}]
      if {$nearest eq {} || $distance < [lindex $nearest 1]} {
        set nearest [list $pin_iterm $distance]
      }
    }
    lassign $nearest pin_iterm distance
    if {$nearest eq {} || $distance > 60.0} {
      continue
    }
    set predicted [expr {[arrival [sta_pin $pin_iterm] $corner] + $delay}]
    if {$latest ne {} && $predicted > $latest} {
      continue
    }
    set cost [expr {abs($predicted - $wanted) + 0.5 * $distance}]
    if {$cost < [lindex $best 1]} {
      set best [list $net $cost]
    }
  }
  set net [lindex $best 0]
  if {$net eq {}} {
    return {}
  }
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  return [list $old $net]
}
