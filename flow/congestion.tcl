# Congestion map of a placed design: a global route of its DEF and a picture
# of the routing congestion heat map, with the map's grid cells in a CSV file.
source [file join [file dirname [file normalize [info script]]] settings.tcl]
set skip_liberty 1
source [file join $flow_dir platform.tcl]
read_def $::env(PICTURE_DEF)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route -allow_congestion
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  gui::dump_heatmap Routing $::env(HEATMAP_CSV)
  # M6 alone, which carries the crossbar buses over the bank row
  gui::set_heatmap Routing Layer M6
  gui::dump_heatmap Routing [file rootname $::env(HEATMAP_CSV)]_M6.csv
  gui::set_heatmap Routing Layer {}
  save_image -resolution 0.2 $::env(PICTURE)
} false
