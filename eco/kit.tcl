# updated kit: technology LEF, Liberty, layer RC values and extraction rules
set kit_dir   $::env(KIT_DIR)
set kit_rules [file join $kit_dir rcx_patterns.rules]
set kit_lef   [file join $kit_dir asap7_tech_1x_201209.lef]

proc corner_libraries {corner} {
  global kit_dir platform_dir bank_master descriptor_master corner_tags
  set tag [dict get $corner_tags $corner]
  set files [lsort [glob -nocomplain [file join $kit_dir lib *_${tag}_*.lib*]]]
  if {[llength $files] != 15} {
    error "kit: [llength $files] Liberty files for $corner in $kit_dir, not 15"
  }
  foreach macro [list $bank_master $descriptor_master] {
    lappend files [file join $platform_dir lib NLDM $macro.lib]
  }
  return $files
}

proc read_kit_lefs {} {
  global kit_lef platform_dir bank_master descriptor_master
  read_lef $kit_lef
  foreach vt {R L SL} {
    read_lef [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  foreach macro [list $bank_master $descriptor_master] {
    read_lef [file join $platform_dir lef $macro.lef]
  }
}

# A database made with the installed kit takes the wire capacitance that the
# updated technology LEF gives its layers.
proc apply_kit_capacitance {} {
  global kit_lef
  set tech [ord::get_db_tech]
  set layer {}
  set applied 0
  set channel [open $kit_lef]
  while {[gets $channel line] >= 0} {
    if {[regexp {^LAYER (\S+)} $line -> name]} {
      set layer $name
    } elseif {[regexp {^\s*CAPACITANCE CPERSQDIST (\S+) ;} $line -> value]} {
      [$tech findLayer $layer] setCapacitance $value
      incr applied
    }
  }
  close $channel
  if {$applied != 6} {
    error "kit: $applied layers with wire capacitance in $kit_lef, not 6"
  }
}

source [file join [file dirname [file normalize [info script]]] .. flow banned.tcl]

proc banned_masters {} {
  global kit_dir
  return [read_banned_masters $kit_dir]
}

proc banned_instances {} {
  set found {}
  set banned [banned_masters]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $banned $master]} {
      dict lappend found [dict get $banned $master] $inst
    }
  }
  return $found
}

# Extraction takes wire resistance from the rules and via resistance from
# the kit's layer RC values. The layer RC values that a session sets for its
# estimates also land on the technology's layers, so they are put aside for
# the extraction and restored after it.
proc kit_via_resistance {} {
  global kit_dir
  set found {}
  set channel [open [file join $kit_dir setRC.tcl]]
  while {[gets $channel line] >= 0} {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via kohms]} {
      dict set found $via [expr {$kohms * 1000.0}]
    }
  }
  close $channel
  if {[dict size $found] == 0} {
    error "kit: no via resistance in [file join $kit_dir setRC.tcl]"
  }
  return $found
}

proc extract_on_kit {spef} {
  global kit_rules
  set tech [ord::get_db_tech]
  set vias [kit_via_resistance]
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
  extract_parasitics -ext_model_file $kit_rules
  write_spef $spef
  dict for {layer value} $saved {
    $layer setResistance $value
  }
}
