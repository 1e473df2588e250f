design = "design.json"

# the ECO database against the frozen routed netlist, scan included
[files]
synth = "build/eqm/6_final.v"
def = "$eco_def"
gds = "build/eco/6_final.gds"

[vars]
eco_def = "build/eco/6_final.def"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "the frozen routed netlist already holds the scan chains, so they are compared as well"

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

# outline, pins and their order stay as frozen; macro placement and the
# keep-out are held by the floorplan comparison of make check-eco, since
# every banned gate is replaced by two new cells
[frozen]
start = "build/eqm/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the kit update is taken by ECO on the frozen routed database"
