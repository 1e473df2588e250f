# paths
set flow_dir     [file dirname [file normalize [info script]]]
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set build_dir    [expr {[info exists ::env(DESIGN_DIR)] ? $::env(DESIGN_DIR) : "build/eqm"}]
set report_dir   [file join $build_dir reports]
set threads      [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set design       eqm

# outline
# Until RTL freeze the outline is derived from the netlist. The floorplan
# stage prints the die and core boxes, which are pasted here at freeze.
set frozen_die_area  {}
set frozen_core_area {}
set target_utilization 0.53
set aspect_ratio       1.3
set core_margin_y      1.08
set core_margin_x      [expr {$aspect_ratio * $core_margin_y}]
set keepout_fraction   0.25

# macros
set bank_master       fakeram_256x128
set descriptor_master fakeram7_128x64
set bank_channel      10.0
set keepout_clearance 2.0
set macro_halo        1.08
set macro_grid        0.048

# rows and taps
set site         asap7sc7p5t
set tap_master   TAPCELL_ASAP7_75t_L
set tap_distance 25

# power grid
set m7_pitch   10.8
set m9_pitch   10.8
set bump_pitch 27.0
set bump_pad   16.0

# pins
set west_layers  {M4 M6}
set east_layers  {M4 M6}
set south_layers {M5}
set west_pins    {xb_*}
set east_pins    {eg_*}

# routing
set signal_layers {M2 M7}
set clock_layers  {M4 M7}

# scan
set scan_chains        16
set scan_enable        scan_en
set scan_clock         clk
set scan_slow_clock    pclk
set sync_first_stage   {*.stage1* */stage1*}

# placement
set place_density 0.60
