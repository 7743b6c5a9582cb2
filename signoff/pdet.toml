include = "signoff/pdet.common.toml"
design = "design.json"

[vars]
layout = "build/flow/final"

[files]
synth = "build/synth/pdet.v"
def = "$layout.def"
gds = "build/flow/final.gds"
