# speed grade eqm_1100: clk at 0.909 ns on the updated kit, in the outline,
# pins and macro places of release 1.1

# updated kit
set kit_dir     $::env(KIT_DIR)
set tech_lef    [file join $kit_dir asap7_tech_1x_201209.lef]
set liberty_dir [file join $kit_dir lib]
set rc_script   [file join $kit_dir setRC.tcl]
set rcx_rules   [file join $kit_dir rcx_patterns.rules]

# The kit's banned masters are barred from every repair as well.
source [file join $flow_dir banned.tcl]
lappend repair_dont_use {*}[dict keys [read_banned_masters $kit_dir]]

# The outline is that of release 1.1, so the utilization follows from it and
# is reported, not aimed at.
set utilization_judged 0

# scan
set scan_out_gate 1

# Hold is repaired to more than the 6 ps that flat chip timing needs, since
# sign-off reads port paths up to 3 ps below the flow's extraction.
set hold_margin      10
set late_hold_margin 12

# SLVT is held to 25%, so that a later ECO has 3% to use.
set slvt_aim 0.25
