source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
source [file join $flow_dir corners.tcl]

# The constraints are evaluated in sta, the timer that the sign-off command
# runs. The layout tool's timer picked other reference registers in shift
# mode, and with its picks the plain constraints missed the original's hold
# in sta by up to 2 ps at FF. The reference registers are picked with the
# three corners loaded together.
set corners {slow typical fast}
set sdc [file normalize $::env(SDC)]
set constraint_dir [file dirname $sdc]
read_corners $corners
read_verilog [file join $build_dir 6_final.v]
link_design $design
# A SPEF read without a corner is annotated to one corner only.
foreach corner $corners {
  read_spef -corner $corner [file join $build_dir 6_final.spef]
}

# recording
# The constraints are sourced rather than read, so that every command that
# they run has a file and line, which gives the comments above it. Commands
# run inside the procedures that the constraints call are left out.
set sdc_commands {
  create_clock create_generated_clock set_clock_groups set_clock_latency set_clock_transition
  set_clock_uncertainty set_propagated_clock set_case_analysis set_disable_timing set_driving_cell
  set_input_transition set_load set_fanout_load set_timing_derate set_input_delay set_output_delay
  set_max_delay set_min_delay set_false_path set_multicycle_path set_max_transition
  set_max_capacitance set_max_fanout set_logic_zero set_logic_one set_sense set_data_check
}
set recorded {}
proc record {command operation} {
  set caller [info frame [expr {[info frame] - 2}]]
  if {[dict get $caller type] ne "source" || [file dirname [file normalize [dict get $caller file]]] ne $::constraint_dir} {
    return
  }
  lappend ::recorded [list [file normalize [dict get $caller file]] [dict get $caller line] $command]
}
foreach command $sdc_commands {
  trace add execution $command enter record
}

set ::clock_tree_built 1
sta::redirect_string_begin
source $sdc
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {[regexp {not found} $messages]} {
  error "handoff_sdc: constraints in $sdc match nothing"
}
foreach command $sdc_commands {
  trace remove execution $command enter record
}
if {[llength $recorded] == 0} {
  error "handoff_sdc: no constraint recorded from $sdc"
}

# names
set bus_widths {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[regexp {^(.*)\[[0-9]+\]$} $name -> bus]} {
    dict incr bus_widths $bus
  }
}

proc port_patterns {ports} {
  # whole buses become bus[*], the rest stay single bits in the order given
  set bits {}
  set order {}
  foreach port $ports {
    set name [get_full_name $port]
    set bus $name
    regexp {^(.*)\[[0-9]+\]$} $name -> bus
    if {![dict exists $bits $bus]} {
      lappend order $bus
    }
    dict lappend bits $bus $name
  }
  set patterns {}
  foreach bus $order {
    set names [lsort -unique [dict get $bits $bus]]
    if {[dict exists $::bus_widths $bus] && [llength $names] == [dict get $::bus_widths $bus]} {
      lappend patterns "$bus\[*\]"
    } else {
      lappend patterns {*}[lsort -dictionary $names]
    }
  }
  return $patterns
}

proc object_word {objects} {
  set type [sta::object_type [lindex $objects 0]]
  foreach object $objects {
    if {[sta::object_type $object] ne $type} {
      error "handoff_sdc: mixed objects in one argument"
    }
  }
  switch $type {
    Port {
      return "\[get_ports {[join [port_patterns $objects]]}\]"
    }
    Pin {
      return "\[get_pins {[join [lmap object $objects {get_full_name $object}]]}\]"
    }
    Clock {
      return "\[get_clocks {[join [lmap object $objects {get_name $object}]]}\]"
    }
    LibertyCell {
      return "\[get_lib_cells {[join [lsort -unique [lmap object $objects {string cat */ [get_name $object]}]]]}\]"
    }
    Instance {
      return "\[get_cells {[join [lmap object $objects {get_full_name $object}]]}\]"
    }
    Net {
      return "\[get_nets {[join [lmap object $objects {get_full_name $object}]]}\]"
    }
  }
  error "handoff_sdc: no SDC name for a $type"
}

proc plain_word {word} {
  if {[llength $word] > 0 && [regexp {^_[0-9a-f]+_p_[A-Za-z]+$} [lindex $word 0]]} {
    return [object_word $word]
  }
  if {[string is double -strict $word]} {
    set number [format %.6f $word]
    regsub {0+$} $number {} number
    regsub {\.$} $number {} number
    return [expr {$number eq "-0" ? "0" : $number}]
  }
  if {[regexp {^[-A-Za-z0-9_.:/]+$} $word]} {
    return $word
  }
  return "{$word}"
}

# the comment lines above each recorded command, down to the one before it in the same file
set sources {}
foreach entry $recorded {
  set file [lindex $entry 0]
  if {![dict exists $sources $file]} {
    set channel [open $file]
    dict set sources $file [split [read $channel] \n]
    close $channel
  }
}

set reference_rule {
  {Every port delay counts from the clock at the register clock pin that}
  {-reference_pin names, so the clock latency inside the block cancels out.}
  {The pin is that of the register nearest its clock's mean arrival at SS, TT}
  {and FF in the routed block.}
}

set lines [list "# generated by scripts/handoff_sdc.tcl from [file tail $sdc] on the routed block; times in ps, loads in fF"]
set last_line {}
set ruled 0
foreach entry $recorded {
  lassign $entry file line command
  set first [expr {[dict exists $last_line $file] ? [dict get $last_line $file] : 0}]
  dict set last_line $file $line
  set paragraphs {}
  set paragraph {}
  foreach text [lrange [dict get $sources $file] $first [expr {$line - 2}]] {
    set text [string trim $text]
    if {$text eq ""} {
      if {[llength $paragraph]} {
        lappend paragraphs $paragraph
        set paragraph {}
      }
    } elseif {[string index $text 0] eq "#"} {
      lappend paragraph $text
    }
  }
  if {[llength $paragraph]} {
    lappend paragraphs $paragraph
  }
  if {!$ruled && [lsearch -exact $command -reference_pin] >= 0} {
    set rule [lmap text $reference_rule {string cat "# " $text}]
    set paragraphs [expr {[llength $paragraphs] ? [lreplace $paragraphs 0 0 [concat [lindex $paragraphs 0] $rule]] : [list $rule]}]
    set ruled 1
  }
  foreach paragraph $paragraphs {
    lappend lines "" {*}$paragraph
  }
  lappend lines [join [lmap word $command {plain_word $word}]]
}

set output [open $::env(HANDOFF_SDC) w]
puts $output [join $lines \n]
close $output
puts "handoff_sdc: [llength $recorded] constraints from [file tail $sdc] written to $::env(HANDOFF_SDC)"

# figures of the original constraints, for the read-back check
set figures [open $::env(HANDOFF_FIGURES) w]
foreach corner $corners {
  set slacks [list [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
  puts $figures [list "wns $corner" {*}$slacks]
  puts [format "handoff_sdc: %s, original constraints, %-7s setup %7.2f  hold %6.2f  (ps)" [file tail $sdc] $corner {*}$slacks]
}
foreach port [get_ports *] {
  puts $figures [list "port [get_full_name $port]" [get_property $port slack_max] [get_property $port slack_min]]
}
close $figures
