include = ["signoff/prm_lane.limits.toml", "signoff/prm_lane.$variant.toml"]
name = "prm_lane-$variant"
design = "designs/prm_lane.json"

[vars]
variant = "base"

[[mode]]
name = "func"
sdc = ["constraints/prm_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prm_lane_shift.sdc"]

# lane port budgets: every port is registered on both sides of the boundary,
# and each level takes 433 ps of the 866 ps left after setup uncertainty and
# the 47 ps allowed between the two levels' clock means
# scan inputs: padded 100 ps for hold, and held low by the top in
# functional mode, where their late budget is 300 ps
# scan_en: timed in shift mode with the arrival that the top's tree gives
# at the lane pins, derived in the specification's constraints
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
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]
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
