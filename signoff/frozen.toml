design = "design.json"

# release 1.1: the frozen routed database after the scan-out gate ECO
[files]
synth = "build/eqm/1_synth.v"
def = "build/gate_frozen/6_final.def"
gds = "build/gate_frozen/6_final.gds"

# With test_mode at 0 the gates hold scan_out at 0, as the RTL does, so the
# scan outputs are compared and only the scan inputs are left out.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chained after the first global placement"

# the ECO adds a gate in front of each scan_out's port buffer, on sites
# that held fill
[frozen]
start = "build/eqm/6_final.def"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "release 1.1 is a functional ECO on the routed database of release 1.0, which gates each scan output with test_mode"
