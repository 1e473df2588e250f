source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
source [file join $flow_dir corners.tcl]

set corners {slow typical fast}
set tolerance 0.01
set failures 0

proc verdict {passed name detail} {
  puts [format "%s %s: %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}

# plain text
# Every line is a comment or an SDC command on named objects, with no
# variable, procedure, control command or file besides.
set sdc_commands {
  create_clock create_generated_clock set_clock_groups set_clock_latency set_clock_transition
  set_clock_uncertainty set_propagated_clock set_case_analysis set_disable_timing set_driving_cell
  set_input_transition set_load set_fanout_load set_timing_derate set_input_delay set_output_delay
  set_max_delay set_min_delay set_false_path set_multicycle_path set_max_transition
  set_max_capacitance set_max_fanout set_logic_zero set_logic_one set_sense set_data_check
}
set object_commands {get_ports get_pins get_clocks get_lib_cells get_cells get_nets}

set sdc $::env(CHECK_SDC)
set channel [open $sdc]
set lines [split [read $channel] \n]
close $channel
set foreign {}
set number 0
foreach line $lines {
  incr number
  set text [string trim $line]
  if {$text eq "" || [string index $text 0] eq "#"} {
    continue
  }
  regsub -all {\{[^\{\}]*\}} $text {} bare
  set plain [expr {[lindex [split $text] 0] in $sdc_commands && [string first \$ $bare] < 0 && [string first \\ $bare] < 0}]
  foreach {call name} [regexp -all -inline {\[([a-z_]+)} $bare] {
    if {$name ni $object_commands} {
      set plain 0
    }
  }
  if {!$plain} {
    lappend foreign $number
  }
}
verdict [expr {[llength $foreign] == 0}] sdc.plain \
  "[llength $foreign] lines other than SDC commands on named objects[expr {[llength $foreign] ? ", line [join [lrange $foreign 0 4] {, }]" : ""}]"

# read-back
read_corners $corners
read_verilog [file join $build_dir 6_final.v]
link_design $design
# A SPEF read without a corner is annotated to one corner only.
foreach corner $corners {
  read_spef -corner $corner [file join $build_dir 6_final.spef]
}

sta::redirect_string_begin
read_sdc $sdc
set messages [string trim [sta::redirect_string_end]]
if {$messages ne ""} {
  puts $messages
}
verdict [expr {$messages eq ""}] sdc.messages "[expr {$messages eq "" ? 0 : [llength [split $messages \n]]}] lines of messages while reading"

# slack against the original's
set channel [open $::env(CHECK_REFERENCE)]
set reference {}
foreach line [split [string trim [read $channel]] \n] {
  dict set reference [lindex $line 0] [lrange $line 1 end]
}
close $channel

proc apart {first second} {
  if {$first eq $second} {
    return 0.0
  }
  if {![string is double -strict $first] || ![string is double -strict $second]} {
    return Inf
  }
  return [expr {abs($first - $second)}]
}

foreach corner $corners {
  set setup [worst_slack -max -scene $corner]
  set hold [worst_slack -min -scene $corner]
  lassign [dict get $reference "wns $corner"] original_setup original_hold
  set worst [expr {max([apart $setup $original_setup], [apart $hold $original_hold])}]
  verdict [expr {$worst <= $tolerance}] sdc.slack.$corner [format \
    "setup %.2f ps against %.2f with the original, hold %.2f against %.2f" $setup $original_setup $hold $original_hold]
}

set plain_slacks {}
foreach port [get_ports *] {
  dict set plain_slacks [get_full_name $port] [list [get_property $port slack_max] [get_property $port slack_min]]
}
set differing {}
set ports 0
dict for {key slacks} $reference {
  if {[lindex $key 0] ne "port"} {
    continue
  }
  incr ports
  set name [lindex $key 1]
  if {![dict exists $plain_slacks $name]} {
    lappend differing $name
    continue
  }
  lassign $slacks original_setup original_hold
  lassign [dict get $plain_slacks $name] setup hold
  if {max([apart $setup $original_setup], [apart $hold $original_hold]) > $tolerance} {
    lappend differing $name
  }
}
verdict [expr {[llength $differing] == 0 && $ports > 0}] sdc.ports \
  "[llength $differing] of $ports ports differ in setup or hold slack[expr {[llength $differing] ? ", [join [lrange $differing 0 4]]" : ""}]"

puts "check_sdc: [file tail $sdc], $failures failed"
if {$failures > 0} {
  exit 1
}
