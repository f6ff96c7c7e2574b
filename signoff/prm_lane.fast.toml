# Carrier lane of the 1.20 GHz grade, built on the updated kit from synthesis
# on, in the release 1.2 outline, pins and grid.
include = ["signoff/prm_lane.limits.toml"]
name = "prm_lane-fast"
design = "designs/prm_lane_fast.json"

[[mode]]
name = "func"
sdc = ["constraints/fast/prm_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fast/prm_lane_shift.sdc"]

# lane port budgets: every port is registered on both sides of the boundary,
# and each level takes half of the period after setup uncertainty and 5% of
# the period between the two levels' clock means, which leaves 422 ps
# outside the lane at 833 ps
# scan inputs: padded 100 ps for hold, and held low by the top in
# functional mode, where their late budget is 300 ps
# scan_en: timed in shift mode with the arrival that the top's tree gives
# at the lane pins
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [-0.1, 0.3]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
input_ns = [0.0, 0.422]
output_ns = [0.0, 0.422]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched after the first global placement"

[files]
synth = "build/fast/synth/prm_lane.v"
def = "build/fast/lane/final.def"
gds = "build/fast/lane/final.gds"

# updated kit
# The grade never reads the withdrawn cells, and the updated Liberty fails
# any that appears in its netlists.
[[corner]]
name = "SS"
role = "slow"
lib = ["build/kit_update/lib/asap7sc7p5t_*_SS_nldm_*.lib*"]
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
lib = ["build/kit_update/lib/asap7sc7p5t_*_TT_nldm_*.lib*"]
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
lib = ["build/kit_update/lib/asap7sc7p5t_*_FF_nldm_*.lib*"]
rcx = "build/kit_update/rcx_patterns.rules"

# 1.20 GHz
[[goal]]
figure = "period_ns"
max = 0.833

# energy per cycle of release 1.2 (25.02 mW at 1060 MHz), scaled to 1200 MHz
[[goal]]
figure = "power_mw"
max = 28.3
