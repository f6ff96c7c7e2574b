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

# lane cells
# The update withdraws the adder cells, and their replacements at the sizes
# the base grade allows took the lane's synthesized cell area from 12,581 to
# 13,090 um2 and the routed lane to 54.42%, out of its window of 52 +- 1%.
# The lane of this grade may use the kit's xp sizes, which bring synthesis
# back to 12,579 um2. The delay cells (HB) stay barred, since hold repair
# would otherwise put them in place of the port buffers. The top has room
# and keeps the cells of the base grade, whose drive its port paths need.
LANE_CELL_DONT_USE = *x1p*_ASAP7* HB*_ASAP7* DFFHQx4_* DFFL* DHL* DLL* SDF*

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
LANE_GRADE_SETTINGS = flow/fast/lane.tcl
TOP_PD_GRADE_SETTINGS = flow/fast/top.tcl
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
SCAN_ENABLE_LANE_DIR = $(LANE_PD)
SCAN_ENABLE_TOP_DIR = $(TOP_PD)
SCAN_ENABLE_SDC_DIR = $(FAST_SDC)
POWER_LANE_OUT = $(FLAT_LANE_OUT)
POWER_LANE_DB = $(LANE_PD)/final.odb
POWER_TOP_OUT = $(FLAT_TOP_OUT)
POWER_TOP_DB = $(TOP_PD)/final.odb
POWER_FLOW_LANE = $(LANE_PD)
POWER_FLOW_TOP = $(TOP_PD)
POWER_FLOW_SIGNOFF = $(FLAT_LANE_OUT)
POWER_FLOW_TOP_SIGNOFF = $(FLAT_TOP_OUT)
HOLD_TOP_DB = $(TOP_PD)/final.odb
POWER_FLOW_PERIOD_NS = 0.833

# The derived kit is made before the grade's own make starts, and every
# stage hashes it.
$(LANE_SYNTH)/prm_lane.inputs $(TOP_SYNTH)/prm_top.inputs: $(KIT_UPDATE_FILES)

# no withdrawn cell in any netlist of the grade, synthesized or routed
.PHONY: check-withdrawn-fast

FAST_NETLISTS = $(LANE_SYNTH)/prm_lane.v $(TOP_SYNTH)/prm_top.v $(FLAT_LANE_OUT)/layout/final.v \
                $(FLAT_TOP_OUT)/layout/final.v

check-withdrawn-fast: scripts/check_withdrawn.tcl
	mkdir -p $(CHECKS)
	$(TCLSH) scripts/check_withdrawn.tcl -withdrawn '$(KIT_UPDATE_WITHDRAWN)' $(FAST_NETLISTS) \
	    | tee $(CHECKS)/withdrawn.log
