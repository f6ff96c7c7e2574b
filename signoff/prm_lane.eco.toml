# The frozen synthesis netlist holds withdrawn cells, which the updated
# Liberty lacks, so the ECO writes it again with those cells mapped to kept
# ones, and the layout is proved equal to that copy.
[files]
synth = "build/eco/lane/synth.v"
def = "build/eco/lane/final.def"
gds = "build/eco/lane/final.gds"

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

# frozen lane
# Replacing the withdrawn cells restructures logic and moves cells, and the
# heavier clock nets may need a resized tree, so logic, netlist, placement and
# the clock tree are left free. Macro placement is therefore not judged here.
# The ECO routes no signal on M7, which carries only the grid.
[frozen]
start = "build/lane/final.def"
keep = ["outline", "pins", "pin_order", "ports"]
layers = ["M7"]
reason = "the kit update is absorbed inside the lane, and the top's floorplan and channels rest on the lane's outline, pins and grid"

# power recovery of release 1.2: at most 85% of release 1.1 (63.21 mW)
[[goal]]
figure = "power_mw"
max = 53.7
