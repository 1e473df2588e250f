source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
set skip_liberty 1
source [file join $flow_dir platform.tcl]
source [file join $flow_dir .. eco kit.tcl]
read_def $::env(CHECK_DEF)

# The updated kit bans the masters that make kit lists. Every class is
# printed, a class with no instance as well.
set found [banned_instances]
set total 0
set classes {}
dict for {master kind} [banned_masters] {
  dict set classes $kind 0
}
dict for {kind insts} $found {
  dict set classes $kind [llength $insts]
  incr total [llength $insts]
}
dict for {kind count} $classes {
  set masters {}
  if {[dict exists $found $kind]} {
    foreach inst [dict get $found $kind] {
      dict incr masters [[$inst getMaster] getName]
    }
  }
  set listed [lrange [lsort -stride 2 -index 1 -integer -decreasing $masters] 0 9]
  puts [format "INFO banned.%s: %d instances %s" [string map {" " _ / _} $kind] $count $listed]
}
if {$total == 0} {
  puts "PASS banned.instances: no instance of a banned master"
} else {
  puts "FAIL banned.instances: $total instances of banned masters"
  exit 1
}
