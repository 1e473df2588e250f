foreach word $argv {
  regexp {^([^=]+)=(.*)$} $word -> key value
  set option($key) $value
}
set out $option(out)
file mkdir $out

set_thread_count $option(threads)

# slow corner, registers in LVT only, macros last
# With kit=DIR the cells come from the updated kit's Liberty files, and its
# banned masters are never used.
set platform $::env(FLOW_HOME)/platforms/asap7
set libraries $platform/lib/NLDM
set kit [expr {[info exists option(kit)] ? $option(kit) : ""}]
if {$kit ne ""} {
  set libraries $kit/lib
}
set liberty [list $libraries/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
foreach vt {LVT RVT SLVT} {
  lappend liberty $libraries/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend liberty $libraries/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend liberty $libraries/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend liberty $libraries/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
lappend liberty $platform/lib/NLDM/fakeram_256x128.lib
lappend liberty $platform/lib/NLDM/fakeram7_128x64.lib
foreach file $liberty {
  read_liberty $file
}

# the equivalence check reads the same views
set channel [open $out/1_synth.libs w]
puts $channel [join $liberty \n]
close $channel

# flops must have a scan twin, which replaces them after the floorplan
set dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF*}
if {$kit ne ""} {
  source [file join [file dirname [file normalize [info script]]] .. flow banned.tcl]
  lappend dont_use {*}[dict keys [read_banned_masters $kit]]
}
set_dont_use $dont_use

# wires
read_lef [expr {$kit ne "" ? "$kit/asap7_tech_1x_201209.lef" : "$platform/lef/asap7_tech_1x_201209.lef"}]
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_128x64.lef
flow_source [expr {$kit ne "" ? "$kit/setRC.tcl" : "$platform/setRC.tcl"}]

# registers keep their names and values, so that sign-off pairs them with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# the units stay apart in name only, so that cells can be counted by unit
set_keep_hierarchy -all -across -min_size 200

read_rtl -top eqm -parameter NFLOWS=$option(nflows) {*}$option(sources)
read_sdc -read_dir /opt/signoff $option(sdc)

synthesize -effort high -stages $out/1_synth_stages

report_results > $out/1_synth_results.txt
report_estimate > $out/1_synth_estimate.txt
report_checks -path_count 20 > $out/1_synth_paths.txt
report_cell_usage -flat > $out/1_synth_cells.txt
write_netlist -flat -paths $out/1_synth.v
