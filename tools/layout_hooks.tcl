# laypnr options that OpenROAD's commands lack, sourced by the layout stages

# laypnr's tree builder spends skew on setup unless -max_skew bounds it, and
# aims its slews at the libraries' limits unless -max_slew is given.
proc tool_tree_options {} {
  return [list -max_skew $::clock_max_skew -max_slew $::clock_max_slew]
}
