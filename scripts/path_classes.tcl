source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
set skip_liberty 1
source [file join $flow_dir platform.tcl]
source [file join $flow_dir corners.tcl]
source [file join $flow_dir timing.tcl]
# Setup at the slow corner, or with CLASS_DELAY=min hold at the fast corner.
set delay [expr {[info exists ::env(CLASS_DELAY)] ? $::env(CLASS_DELAY) : "max"}]
read_corners [expr {$delay eq "min" ? "fast" : "slow"}]
read_db $::env(CLASS_ODB)

# The database is timed as its stage left it: estimated wires before
# routing, the extracted SPEF after it.
if {[info exists ::env(CLASS_SPEF)]} {
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
  read_spef $::env(CLASS_SPEF)
  read_constraints $::env(SDC)
} else {
  set ::clock_tree_built [info exists ::env(CLASS_TREE)]
  read_constraints $::env(SDC)
  source $rc_script
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  read_constraints $::env(SDC)
}

# path classes, first match wins: name, start pattern, end pattern
set classes {
  ports       {}                      {xb_credit* eg_*}
  ports       {xb_* eg_ready}         {}
  apb         {u_apb.* apb_*}         {}
  apb         {}                      {u_apb.*}
  read_chain  {u_buffer.u_bank_*}     {}
  crossbar    {}                      {u_buffer.channel*.stored*}
  crossbar    {u_buffer.channel*}     {u_buffer.u_bank_*}
  stamping    {}                      {u_stamp.*}
  scheduler   {}                      {u_sched.*}
  flow_state  {}                      {u_flows.*}
  allocation  {}                      {u_alloc.*}
  descriptors {}                      {u_desc.*}
  egress      {}                      {u_egress.*}
  ingress     {}                      {u_ingress*}
  other       {}                      {}
}

# hold classes: scan inputs, chain paths into the shift pins, crossbar,
# egress and APB inputs, macro inputs, outputs and register to register
if {$delay eq "min"} {
  set classes {
    scan_in     {scan_in*}              {}
    chain       {}                      {*/SI}
    crossbar_in {xb_*}                  {}
    egress_in   {eg_*}                  {}
    apb_in      {apb_* pclk presetn}    {}
    outputs     {}                      {xb_* eg_* apb_* scan_out*}
    macros      {}                      {u_buffer.u_bank_*/* u_desc.u_macro_*/*}
    registers   {}                      {}
  }
}

proc matches {name patterns} {
  if {[llength $patterns] == 0} {
    return 1
  }
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set margin [expr {[info exists ::env(CLASS_MARGIN)] ? $::env(CLASS_MARGIN) : ($delay eq "min" ? 10.0 : 30.0)}]
set worst {}
set failing {}
set near {}
set example {}
foreach path [find_timing_paths -path_delay $delay -group_path_count 200000 -endpoint_path_count 1 -slack_max $margin] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  foreach {class from to} $classes {
    if {[matches $start $from] && [matches $end $to]} {
      break
    }
  }
  if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
    dict set worst $class $slack
    dict set example $class "$start -> $end"
  }
  dict incr near $class
  if {$slack < 0} {
    dict incr failing $class
  }
}
puts [format "classes: %s at the %s corner, ends within %.0f ps of failing" [expr {$delay eq "min" ? "hold" : "setup"}] \
  [expr {$delay eq "min" ? "fast" : "slow"}] $margin]
foreach class [lsort -unique [dict keys $worst]] {
  puts [format "class %-12s worst %7.1f ps  failing %5d  near %5d  %s" $class [dict get $worst $class] \
    [expr {[dict exists $failing $class] ? [dict get $failing $class] : 0}] [dict get $near $class] \
    [string map {\\ {}} [dict get $example $class]]]
}
