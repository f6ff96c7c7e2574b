[vars]
design = "designs/prm_top.json"

# The frozen synthesis netlist holds withdrawn cells, which the updated
# Liberty lacks, so the ECO writes it again with those cells mapped to kept
# ones, and the layout is proved equal to that copy.
[files]
synth = "build/eco/top/synth.v"
def = "build/eco/top/final.def"
gds = "build/eco/top/final.gds"

[[macro]]
name = "prm_lane"
lef = "build/eco/lane/prm_lane.lef"
gds = "build/eco/lane/final.gds"
lib = { slow = "build/eco/lane/prm_lane_SS.lib", typical = "build/eco/lane/prm_lane_TT.lib", fast = "build/eco/lane/prm_lane_FF.lib" }

# updated kit
# Cell LEFs stay as installed, because the frozen start still holds withdrawn
# cells and cannot be read without them. The updated Liberty already fails
# any withdrawn cell that the ECO leaves in.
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

# frozen top
# Replacing the withdrawn cells restructures logic and moves cells, and the
# heavier clock nets may need a resized tree, so logic, netlist, placement and
# the clock tree are left free. Lane and SRAM placement is therefore not
# judged here. Signals stop at M7, so the M8 and M9 grid stays as
# frozen.
[frozen]
start = "build/top/final.def"
keep = ["outline", "pins", "pin_order", "ports"]
layers = ["M8", "M9"]
reason = "the kit update is absorbed inside the top's own logic, and the outline, pins and supply straps are fixed by chip integration"

# power recovery of release 1.2: at most 85% of release 1.1 (389.05 mW)
[[goal]]
figure = "power_mw"
max = 330.7
