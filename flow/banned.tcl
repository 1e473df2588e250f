# The one reader of an updated kit's banned masters, for synthesis, the
# flow's repairs and the ECO's checks. eco/kit.py lists them in banned.txt of
# the kit's folder: a master and its class on each line, split by a tab, and
# comment lines that start with #. The result is a dict of master to class in
# the list's order; a list without a master is an error.
proc read_banned_masters {kit_dir} {
  set path [file join $kit_dir banned.txt]
  set banned [dict create]
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[string match #* $line]} {
      continue
    }
    lassign [split $line \t] master kind
    dict set banned $master $kind
  }
  close $channel
  if {[dict size $banned] == 0} {
    error "no banned masters in $path"
  }
  return $banned
}
