# compact derivative eqm_compact: clk at 1.0 ns on the updated kit, in the
# chip's slot of 227.448 x 174.960 um

# updated kit
set kit_dir     $::env(KIT_DIR)
set tech_lef    [file join $kit_dir asap7_tech_1x_201209.lef]
set liberty_dir [file join $kit_dir lib]
set rc_script   [file join $kit_dir setRC.tcl]
set rcx_rules   [file join $kit_dir rcx_patterns.rules]

# The kit's banned masters are barred from every repair as well.
source [file join $flow_dir banned.tcl]
lappend repair_dont_use {*}[dict keys [read_banned_masters $kit_dir]]

# The slot is set by the chip, not derived from synthesis: the die, the core
# with release 1.1's margins of 1.404 um at the sides and 1.080 um at top and
# bottom (640 rows of 4,160 sites), and the keep-out of a quarter of the die
# height on a side at the northeast corner, on the row and site grid.
set frozen_die_area  {0.000 0.000 227.448 174.960}
set frozen_core_area {1.404 1.080 226.044 173.880}
set keepout_box      {183.708 131.220 227.448 174.960}
set utilization_judged 0

# scan
set scan_out_gate 1

# Hold is repaired to more than the 6 ps that flat chip timing needs, with the
# speed grade's margins from the first run.
set hold_margin      10
set late_hold_margin 12

# clock tree
# In the denser slot the tree built by skew alone strayed 45.0 ps from the
# mean once routed, and the tree built with the data paths 22.5 ps (run 31).
set clock_tree_by_skew 0

# SLVT is held to 25%, so that a later ECO has 3% to use.
set slvt_aim 0.25

# macros
# The topology of release 1.1: the bank row along the north edge, ending
# 2 um west of the keep-out, in four mirrored pairs whose pins face each
# other across a channel of 9.968 um for the pair's write and read logic
# (the channel setting of release 1.1, rounded to the track grid), and the
# four descriptor macros back to back in the logic band, the west column
# facing west and the east column east. The places were chosen at placement
# from the congestion map and the path classes (specification, Compact
# outline): 8 um channels shortened the crossbar buses to the east pairs but
# put two to three times as many channel grid cells over 80%, and the
# descriptor columns stand 25 um west of the middle, so that the descriptor
# logic sits beside them and the band's east half, with the flow state,
# allocation and scheduler, is less crowded.
set bank_channel 10.0
set descriptor_reach 30.0
set macro_places {
  u_buffer.u_bank_0.u_ram   {  7.824 89.856 MY}
  u_buffer.u_bank_1.u_ram   { 34.512 89.856 R0}
  u_buffer.u_bank_2.u_ram   { 51.312 89.856 MY}
  u_buffer.u_bank_3.u_ram   { 78.000 89.856 R0}
  u_buffer.u_bank_4.u_ram   { 94.800 89.856 MY}
  u_buffer.u_bank_5.u_ram   {121.488 89.856 R0}
  u_buffer.u_bank_6.u_ram   {138.288 89.856 MY}
  u_buffer.u_bank_7.u_ram   {164.976 89.856 R0}
  u_desc.u_macro_0.u_ram    { 71.952 44.928 R0}
  u_desc.u_macro_1.u_ram    { 88.752 44.928 MY}
  u_desc.u_macro_2.u_ram    { 71.952 23.232 R0}
  u_desc.u_macro_3.u_ram    { 88.752 23.232 MY}
}
