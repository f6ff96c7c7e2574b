# 1.20 GHz grade
# It is built from synthesis on with the updated kit, in a folder of its own,
# from the same RTL and stage scripts as the base grade.
FAST ?= build/fast

# updated kit, in every stage
$(foreach corner,$(KIT_CORNERS),$(foreach vt,$(KIT_VTS),\
  $(eval KIT_LIBS_$(corner)_$(vt) := $(KIT_UPDATE_LIBS_$(corner)_$(vt)))))
$(foreach corner,$(KIT_CORNERS),$(eval KIT_LIBS_$(corner) := $(KIT_UPDATE_LIBS_$(corner))))
KIT_CELL_LEFS := $(KIT_UPDATE_CELL_LEFS)
LANE_RC = $(KIT_UPDATE_RC)
LANE_RCX = $(KIT_UPDATE_RCX)
TOP_PD_RC = $(KIT_UPDATE_RC)
TOP_PD_RCX = $(KIT_UPDATE_RCX)

# constraints at 833 ps
FAST_SDC = constraints/fast
LANE_SDC = $(FAST_SDC)/prm_lane_func.sdc
LANE_FUNC_SDC = $(FAST_SDC)/prm_lane_func.sdc
LANE_SHIFT_SDC = $(FAST_SDC)/prm_lane_shift.sdc
TOP_SDC = $(FAST_SDC)/prm_top_func.sdc
TOP_PD_SDC = $(FAST_SDC)/prm_top_func.sdc
TOP_PD_SHIFT_SDC = $(FAST_SDC)/prm_top_shift.sdc

# folders
LANE_SYNTH = $(FAST)/synth
TOP_SYNTH = $(FAST)/synth_top
LANE_PD = $(FAST)/lane
LANE_NETLIST = $(LANE_SYNTH)/prm_lane.v
LANE_GRADE_SETTINGS =
TOP_PD = $(FAST)/top
TOP_PD_NETLIST = $(TOP_SYNTH)/prm_top.v
TOP_PD_LANE_LEF = $(LANE_PD)/prm_lane.lef
TOP_PD_LANE_LIB = $(LANE_PD)/prm_lane_SS.lib
TOP_PD_LANE_LIB_FF = $(LANE_PD)/prm_lane_FF.lib
TOP_PD_LANE_GDS = $(LANE_PD)/final.gds
CHECKS = $(FAST)/checks
CHECK_LANE_DB = $(LANE_PD)/final.odb
CHECK_TOP_DB = $(TOP_PD)/final.odb
FLAT_LANE_OUT = build/signoff/prm_lane-fast
FLAT_TOP_OUT = build/signoff/prm_top-fast
FLAT_SDC_DIR = build/handoff/fast/sdc
TESTS_OUT = $(FAST)/tests

# The derived kit is made before the grade's own make starts, and every
# stage hashes it.
$(LANE_SYNTH)/prm_lane.inputs $(TOP_SYNTH)/prm_top.inputs: $(KIT_UPDATE_FILES)
