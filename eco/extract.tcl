source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
source [file join $flow_dir corners.tcl]
source [file join $flow_dir scan.tcl]
source [file join [file dirname [file normalize [info script]]] kit.tcl]
set_thread_count $threads

# a layout on the updated kit: its wires extracted with the new rules
read_kit_lefs
read_def $::env(MEASURE_DEF)
extract_on_kit $::env(MEASURE_SPEF)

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
set total 0
dict for {kind insts} [banned_instances] {
  puts "measure: banned $kind: [llength $insts] instances"
  incr total [llength $insts]
}
puts "measure: banned instances: $total"
