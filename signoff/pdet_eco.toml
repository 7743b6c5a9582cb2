include = "signoff/pdet.common.toml"
design = "$design"

[vars]
design = "build/eco/design.json"
layout = "build/eco/flow/final"

[files]
synth = "build/eco/synth/pdet.v"
def = "$layout.def"
gds = "build/eco/flow/final.gds"

# The release's final layout, which the ECO changes in metal only: spare cells are rewired
# and their nets routed again on Metal1 to Metal5 and the vias between them, with every
# cell, fill and clock tree kept. The layers listed here are those held unchanged, the
# ones above Metal5.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
