# paths
set flow_dir     [file dirname [file normalize [info script]]]
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set build_dir    [expr {[info exists ::env(DESIGN_DIR)] ? $::env(DESIGN_DIR) : "build/eqm"}]
set report_dir   [file join $build_dir reports]
set threads      [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set design       eqm
set tool_hooks   [file join $flow_dir .. tools layout_hooks.tcl]

# kit
set tech_lef          [file join $platform_dir lef asap7_tech_1x_201209.lef]
set liberty_dir       [file join $platform_dir lib NLDM]
set macro_liberty_dir [file join $platform_dir lib NLDM]
set rc_script         [file join $platform_dir setRC.tcl]
set rcx_rules         [file join $platform_dir rcx_patterns.rules]

# outline
# Frozen at RTL freeze from the boxes that the floorplan stage derived for the
# frozen netlist at 53% utilization. Empty boxes derive them again.
set frozen_die_area  {0.000 0.000 249.912 192.240}
set frozen_core_area {1.404 1.080 248.508 191.160}
set target_utilization 0.53
set utilization_judged 1
set aspect_ratio       1.3
set core_margin_y      1.08
set core_margin_x      [expr {$aspect_ratio * $core_margin_y}]
set keepout_fraction   0.25
# A level in a fixed slot sets the keep-out box in um; empty derives it.
set keepout_box        {}

# macros
set bank_master       fakeram_256x128
set descriptor_master fakeram7_128x64
set bank_channel      10.0
set keepout_clearance 2.0
set macro_halo        1.08
set macro_grid        0.048
set macro_spacing     0.072
# the descriptor columns stand within this distance of the core's middle, in um
set descriptor_reach  20.0
# A level may set each macro's place: instance name to {x y orientation},
# x and y of the lower left corner in um. Empty derives them.
set macro_places      {}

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
set scan_out_gate      0
set scan_gate_master   AND2x2_ASAP7_75t_L

# placement
set place_density 0.60

# corners
set repair_corners {slow fast}

# clock tree
# Flip-flops, clock gates and tree cells stay LVT. The macros' clock pins
# join the tree after it is built, through one buffer each, so that they
# lead the registers that feed them by at least the first figure at the
# fast corner. On the tree's estimated wires the lead is held to at least
# the second figure and aimed at the third, because up to 25 ps of it was
# lost from estimate to extraction; the routed tree is corrected by the ECO.
set clock_buffers      {BUFx12f_ASAP7_75t_L}
set clock_root_buffer  BUFx24_ASAP7_75t_L
set clock_wire_layer   M5
set clock_max_skew     20
set clock_max_slew     50
set macro_clock_pin    clk
set macro_clock_buffer BUFx6f_ASAP7_75t_L
set macro_clock_lead   {35 48 55}
set clock_gate_offset  8
# tool: the tree tool builds the tree by skew alone and evens it out; moves:
# the flow moves clock gates and leaf buffers whose registers stray from the
# mean, as the layouts up to release 1.3 did. On the mended netlists the
# moves left registers up to 51 ps off the mean once routed (run 31).
set clock_balance      tool
# The tree is built by skew alone, without looking at the data paths. Built
# with them, the speed grade's routed tree strayed 31.9 ps from the mean, and
# by skew alone 21.4 ps (run 31).
set clock_tree_by_skew 1

# repair
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R SDF* DFF* ICG* DHL* DLL* ASYNC*}
set hold_margin     5
set hold_cells      {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set slvt_limit      0.28
set slvt_aim        0.22

# routing
# After routing, ends under the small hold margin get delay cells one by one.
# The margin covers the few ps by which sign-off's hold at FF reads below the
# flow's extraction on port paths (xb_data[2] by 2.7 ps in run 8).
set route_iterations 64
set late_hold_margin 5

# fill
# Every gap takes decap or filler cells of the threshold flavour beside it.
set filler_cells {}
foreach vt {R L SL} {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${size}_ASAP7_75t_$vt
  }
}

# A speed grade or other level names a file of its own settings, read last.
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
  source $::env(LEVEL_SETTINGS)
}
