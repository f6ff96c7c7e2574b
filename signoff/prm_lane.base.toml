[files]
synth = "build/synth/prm_lane.v"
def = "build/lane/final.def"
gds = "build/lane/final.gds"
