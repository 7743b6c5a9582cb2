include = "signoff/pdet.limits.toml"
patience = 3

# power on the workload: 10% below the 217.68 mW of release 1.0
[[goal]]
figure = "power_mw"
max = 195

# the false long-field run of the bench, which comes before the run of simultaneous
# packets and so gives the figure; with that run failing no figure is read, and the goal fails
[[goal]]
figure = "bench_false_ltf"
max = 0

# WIFI_CTRL bit 1 (long field alone): the weak frames at 14 and 16 rms whose long field the
# model reports with the bit set, and no false long field from simultaneous packets with it clear
[[goal]]
figure = "bench_weak_ltf_alone"
min = 52
max = 52

[[goal]]
figure = "bench_false_ltf_window"
max = 0

# WIFI_CTRL bit 1 set: no tone pair of the sweep raises wifi_ltf at a WIFI_VETO of 102, and
# 71 of the 76 bursts after a frame raise a further one outside the window, as in the model
[[goal]]
figure = "bench_tone_ltf_alone"
max = 0

[[goal]]
figure = "bench_after_ltf_alone"
min = 71
max = 71

# Release 2.0's outline: 2,556.96 x 1,704.78 um, 3:2, 72.5% at placement, at least 12% below the
# outline fixed at RTL freeze. The bar of that outline (4,958,832 um2) stays beside it. A metal-only
# fix keeps the outline, so the fix's configuration holds the same goal.
[[goal]]
figure = "die_area_um2"
max = 4360000

[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "outside reset pins, each entering its own two-flop synchronizer"

[decks]
extra_rules = false

# The locked limits give the scan ports no budget in func and no port a budget
# in shift. Scan ports keep a small budget in func so that their hold paths are
# repaired, and in shift every port gets a quarter of the 40 ns tester period.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[allow]]
what = "constant_output"
names = ["wifi_cfo[0]"]
reason = "every step angle of the 16-step CORDIC is added or taken away, so bit 0 of the angle is the fixed parity of the odd step angles"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the register port answers OKAY (00) or SLVERR (10) only, so bit 0 of both responses is always 0"
