design = "design.json"

[files]
synth = "build/eqm/1_synth.v"
def = "build/eqm/6_final.def"
gds = "build/eqm/6_final.gds"
