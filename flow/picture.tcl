source [file join [file dirname [file normalize [info script]]] settings.tcl]
set skip_liberty 1
source [file join $flow_dir platform.tcl]
read_def $::env(PICTURE_DEF)

# cells, macros, pins and the keep-out, and signal wires once routed; the
# power grid would hide them
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Layers/*" visible true
  if {[info exists ::env(PICTURE_WIRES)]} {
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible true
  }
  save_image -resolution 0.2 $::env(PICTURE)
} false
