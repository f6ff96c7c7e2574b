[files]
synth = "build/synth/prm_lane.v"
def = "build/lane/final.def"
gds = "build/lane/final.gds"

# power recovery of release 1.2: at most 85% of release 1.1 (63.07 mW)
[[goal]]
figure = "power_mw"
max = 53.6
