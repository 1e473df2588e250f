# A constraint that matches nothing is only a warning to the timer, so the
# warnings are caught and the stage fails on them.
proc read_constraints {file} {
  sta::redirect_string_begin
  read_sdc $file
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  set unmatched [regexp -all -line {not found} $messages]
  if {$unmatched > 0} {
    error "$unmatched constraints in $file match nothing"
  }
}

# setup and hold figures of each corner
proc report_corners {stage corners} {
  foreach corner $corners {
    puts [format "%s: %-7s setup wns %7.1f tns %10.1f  hold wns %6.1f tns %8.1f  (ps)" $stage $corner \
      [worst_negative_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_negative_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
}

# paths and limits of each corner into one report file
proc write_timing_report {file corners} {
  set channel [open $file w]
  close $channel
  foreach corner $corners {
    set channel [open $file a]
    puts $channel "corner $corner"
    close $channel
    report_checks -path_delay max -scenes $corner -group_path_count 10 -sort_by_slack \
      -fields {slew cap fanout} -digits 1 >> $file
    report_checks -path_delay min -scenes $corner -group_path_count 10 -sort_by_slack \
      -fields {slew cap fanout} -digits 1 >> $file
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
