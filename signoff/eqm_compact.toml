include = ["signoff/eqm_compact.limits.toml", "signoff/block.toml", "signoff/bumps_compact.toml"]
design = "designs/eqm_compact.json"
# the port census of the timing audit takes about 70 minutes a mode at SS, over the 60 that the time-out allows
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/eqm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eqm_shift.sdc"]

[files]
synth = "build/eqm_compact/1_synth.v"
def = "build/eqm_compact/6_final.def"
gds = "build/eqm_compact/6_final.gds"

# With test_mode at 0 the scan stage's gates hold scan_out at 0, as the RTL
# does, so the scan outputs are compared and only the scan inputs are left out.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chained after the first global placement"

# updated kit, built by make kit
[platform]
lef = ["build/kit/asap7_tech_1x_201209.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

[[corner]]
name = "SS"
lib = ["build/kit/lib/*_SS_*.lib*"]
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
lib = ["build/kit/lib/*_TT_*.lib*"]
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
lib = ["build/kit/lib/*_FF_*.lib*"]
rcx = "build/kit/rcx_patterns.rules"

# The compact derivative takes a slot of its own, with new pin places on the
# same edges and in the same order as release 1.1's updated-kit database.
[frozen]
start = "build/gate_eco/6_final.def"
keep = ["pin_order"]
reason = "the compact derivative is a new implementation in a smaller slot, with release 1.1's pin edges and order"
