# laypnr options that OpenROAD's commands lack, sourced by the layout stages

# laypnr's tree builder spends skew on setup unless -max_skew bounds it, and
# aims its slews at the libraries' limits unless -max_slew is given. Without
# -no_timing it also keeps back up to 47 ps of the limit for skew on purpose
# (CTS-0911); a level that builds its tree by skew alone passes -no_timing.
proc tool_tree_options {} {
  set options [list -max_skew $::clock_max_skew -max_slew $::clock_max_slew]
  if {$::clock_tree_by_skew} {
    lappend options -no_timing
  }
  return $options
}

# laypnr evens out a standing tree by its own moves of clock cells and
# connections, here judged by skew alone and held to the tree's skew limit.
proc tool_even_clock_tree {} {
  repair_clock_tree -no_timing -max_skew $::clock_max_skew -rounds 4
}
