include = "signoff/pdet.common.toml"
design = "build/eco/design.json"

[vars]
layout = "build/eco/flow/final"

[files]
synth = "build/eco/synth/pdet.v"
def = "$layout.def"
gds = "build/eco/flow/final.gds"

# The release's layout, which an ECO changes only where its patch lies. Each ECO lists the
# cells that it adds, removes or moves under except, with the reason, and a goal on the
# cells it adds (cells_added).
[frozen]
start = "build/flow/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["clkbuf_eco_*"]
reason = "the new leaf buffers that the ECO stage gives new registers on the clock tree"
