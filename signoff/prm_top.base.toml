[vars]
design = "designs/prm_top.json"

[files]
synth = "build/synth_top/prm_top.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

[[macro]]
name = "prm_lane"
lef = "build/lane/prm_lane.lef"
gds = "build/lane/final.gds"
lib = { slow = "build/lane/prm_lane_SS.lib", typical = "build/lane/prm_lane_TT.lib", fast = "build/lane/prm_lane_FF.lib" }

# power recovery of release 1.2: at most 85% of release 1.1 (387.93 mW)
[[goal]]
figure = "power_mw"
max = 329.7
