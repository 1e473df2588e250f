source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
source [file join $flow_dir corners.tcl]
source [file join $flow_dir timing.tcl]
set_thread_count $threads

# timing of one mode at every corner, on the kit of the layout
set corners {slow typical fast}
if {[info exists ::env(KIT_DIR)] && $::env(KIT_DIR) ne ""} {
  source [file join [file dirname [file normalize [info script]]] kit.tcl]
  read_kit_lefs
} else {
  set skip_liberty 1
  source [file join $flow_dir platform.tcl]
}
read_corners $corners
read_def $::env(MEASURE_DEF)
read_spef $::env(MEASURE_SPEF)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set mode $::env(MODE)

foreach corner $corners {
  puts [format "measure: %-5s %-7s setup wns %7.1f tns %10.1f  hold wns %6.1f tns %8.1f  (ps)" $mode $corner \
    [worst_negative_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_negative_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  puts [format "measure: %-5s %-7s worst setup slack %.1f ps, worst hold slack %.1f ps" $mode $corner \
    [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
foreach {kind option} {slew -max_slew capacitance -max_capacitance fanout -max_fanout} {
  set text [sta::redirect_string_begin; report_check_types $option -violators; sta::redirect_string_end]
  set count 0
  foreach line [split $text \n] {
    if {[regexp {\(VIOLATED\)} $line]} {
      incr count
    }
  }
  puts "measure: $mode $kind misses: $count"
}
# the paths that the kit update was expected to move most
proc path_slack {delay corner args} {
  set paths [find_timing_paths -path_delay $delay -scene $corner {*}$args -group_path_count 1]
  if {[llength $paths] == 0} {
    error "measure: no path $args"
  }
  return [get_property [lindex $paths 0] slack]
}

proc registers_of {pattern} {
  return [get_cells -hierarchical -filter "is_sequential == true" $pattern]
}

set slot_registers  [registers_of u_ingress_*.slot*]
set bank_registers  [registers_of u_buffer.channel*]
set banks           [get_cells u_buffer.u_bank_*.u_ram]
set egress_capture  [registers_of u_egress.capture_data*]
set stamp_registers [registers_of u_stamp.*]
puts [format "measure: %s slow crossbar buses (staging slots to bank write registers) setup slack %.1f ps" $mode \
  [path_slack max slow -from $slot_registers -to $bank_registers]]
puts [format "measure: %s slow read chain (banks to egress capture) setup slack %.1f ps" $mode \
  [path_slack max slow -from $banks -to $egress_capture]]
puts [format "measure: %s slow stamping (from its registers) setup slack %.1f ps" $mode \
  [path_slack max slow -from $stamp_registers]]
puts [format "measure: %s fast scan inputs hold slack %.1f ps" $mode \
  [path_slack min fast -from [get_ports scan_in*]]]

# scan outputs, which functional mode holds at 0
foreach {delay corner kind} {max slow setup min fast hold} {
  set paths [find_timing_paths -path_delay $delay -scene $corner -to [get_ports scan_out*] -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "measure: $mode $corner scan outputs $kind: no timed path"
  } else {
    set path [lindex $paths 0]
    puts [format "measure: %s %s scan outputs %s slack %.1f ps at %s" $mode $corner $kind [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}

write_timing_report [file join $::env(MEASURE_DIR) timing_$mode.rpt] $corners
