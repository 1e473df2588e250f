design = "design.json"

[files]
synth = "build/eqm/1_synth.v"
def = "build/eqm/6_final.def"
gds = "build/eqm/6_final.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chained after the first global placement"
