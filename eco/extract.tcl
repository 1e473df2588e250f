source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
source [file join $flow_dir corners.tcl]
source [file join $flow_dir scan.tcl]
set_thread_count $threads

# a layout extracted with the rules of its kit
set updated_kit [expr {[info exists ::env(KIT_DIR)] && $::env(KIT_DIR) ne ""}]
if {$updated_kit} {
  source [file join [file dirname [file normalize [info script]]] kit.tcl]
  read_kit_lefs
  read_def $::env(MEASURE_DEF)
  extract_on_kit $::env(MEASURE_SPEF)
} else {
  source [file join [file dirname [file normalize [info script]]] rc.tcl]
  set skip_liberty 1
  source [file join $flow_dir platform.tcl]
  read_def $::env(MEASURE_DEF)
  extract_with_rules [file join $platform_dir rcx_patterns.rules] [file join $platform_dir setRC.tcl] $::env(MEASURE_SPEF)
}

set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "measure: %d standard cells, %.2f%% SLVT" $cells [expr {100.0 * $slvt / $cells}]]
if {$updated_kit} {
  set total 0
  dict for {kind insts} [banned_instances] {
    puts "measure: banned $kind: [llength $insts] instances"
    incr total [llength $insts]
  }
  puts "measure: banned instances: $total"
}
