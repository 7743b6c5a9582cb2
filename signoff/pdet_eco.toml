include = "signoff/pdet.common.toml"
design = "build/eco/design.json"

[vars]
layout = "build/eco/flow/final"

[files]
synth = "build/eco/synth/pdet.v"
def = "$layout.def"
gds = "build/eco/flow/final.gds"

# the false long-field run of the patched bench, which comes before the release's run of
# simultaneous packets and so gives the figure
[[goal]]
figure = "bench_false_ltf"
max = 0

# twice the 173 cells of the changed cones, new registers included, in the synthesis of
# the patched RTL (build/eco/cones.txt)
[[goal]]
figure = "cells_added"
max = 346

# the layout of release 1.1, which the ECO changes only where the new cones lie
[frozen]
start = "build/flow/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_wifi_det.ltf_window*", "clkbuf_eco_*", "_133987_", "_133988_", "_133989_", "_133990_", "_133991_", "_133992_",
          "_133993_", "_133994_", "_133995_", "_133996_", "_133997_", "_134609_", "_148231_", "_148232_",
          "_148233_", "_148234_", "_148265_", "_148266_", "rebuffer22279"]
reason = "the twelve flops of the long-field window are new sinks of the Wi-Fi detector's clock tree, on two new leaf buffers, and the eighteen gates of the old long-field compare, which the patch leaves without a load, are removed. The timing repair of the release's ECO stage, run again after the patch, resizes rebuffer22279, which drives a net over a macro, and the legalizer moves it by one site (0.96 um)"
