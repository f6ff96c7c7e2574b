# Metal revision 1 changes the RTL, so the bench and the register-level
# checks read the patched copy that make writes, and the layout is proved
# equal to the patched RTL's own synthesis.
[vars]
design = "build/metal/prm_top.json"

[files]
synth = "build/metal/synth/prm_top.v"
def = "build/metal/top/final.def"
gds = "build/metal/top/final.gds"

# base lanes, unchanged
[[macro]]
name = "prm_lane"
lef = "build/lane/prm_lane.lef"
gds = "build/lane/final.gds"
lib = { slow = "build/lane/prm_lane_SS.lib", typical = "build/lane/prm_lane_TT.lib", fast = "build/lane/prm_lane_FF.lib" }

# routed base top
# A metal-only change keeps every cell in its place, fill included, and the
# die, pins and ports as they were.
[frozen]
start = "build/top/final.def"
keep = ["placement", "base_layers", "outline", "pins", "pin_order", "ports"]
reason = "a metal-only change of the taped-out base may change only metal and via layers"

# power recovery of release 1.2: at most 85% of release 1.1 (387.93 mW)
[[goal]]
figure = "power_mw"
max = 329.7
