design = "design.json"

# release 1.1: the ECO database after the scan-out gate ECO, against the
# frozen database's release 1.1 netlist, scan included
[files]
synth = "build/gate_frozen/6_final.v"
def = "$eco_def"
gds = "build/gate_eco/6_final.gds"

[vars]
eco_def = "build/gate_eco/6_final.def"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*"]
stage = "synthesis"
reason = "the frozen database's routed netlist already holds the scan chains and the scan output gates, so they are compared as well"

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

# the ECO adds a gate in front of each scan_out's port buffer, on sites
# that held fill; the kit update kept the frozen database's outline, pins
# and pin order, which make check-eco compares
[frozen]
start = "build/eco/6_final.def"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "release 1.1 is a functional ECO on the routed database of release 1.0, which gates each scan output with test_mode"
