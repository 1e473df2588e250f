# Extraction takes wire resistance from the rules and via resistance from
# the layer RC values of the kit that the rules belong to. The layer RC values
# that a session sets for its estimates also land on the technology's layers,
# so they are put aside for the extraction and restored after it.
proc via_resistance {layer_rc} {
  set found {}
  set channel [open $layer_rc]
  while {[gets $channel line] >= 0} {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via kohms]} {
      dict set found $via [expr {$kohms * 1000.0}]
    }
  }
  close $channel
  if {[dict size $found] == 0} {
    error "rc: no via resistance in $layer_rc"
  }
  return $found
}

proc extract_with_rules {rules layer_rc spef} {
  set tech [ord::get_db_tech]
  set vias [via_resistance $layer_rc]
  set saved {}
  foreach layer [$tech getLayers] {
    set type [$layer getType]
    if {$type ni {ROUTING CUT}} {
      continue
    }
    dict set saved $layer [$layer getResistance]
    if {$type eq "ROUTING"} {
      $layer setResistance 0.0
    } elseif {[dict exists $vias [$layer getName]]} {
      $layer setResistance [dict get $vias [$layer getName]]
    } else {
      $layer setResistance 0.0
    }
  }
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  dict for {layer value} $saved {
    $layer setResistance $value
  }
}
