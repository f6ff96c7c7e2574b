ECO_LANE ?= build/eco/lane
ECO_TOP ?= build/eco/top
ECO_LANE_START ?= build/lane/final.odb
ECO_TOP_START ?= build/top/final.odb
ECO_THREADS = 4
ECO_SCRIPTS = flow/update/mapping.tcl flow/update/incremental.tcl flow/update/update.mk

.PHONY: eco-lane eco-lane-edit eco-lane-repair eco-lane-final eco-lane-views eco-lane-gds eco-lane-synth
.PHONY: eco-top eco-top-edit eco-top-repair eco-top-final eco-top-gds eco-top-synth

eco-lane: eco-lane-final eco-lane-views eco-lane-gds eco-lane-synth
eco-lane-edit: $(ECO_LANE)/edit.odb
eco-lane-repair: $(ECO_LANE)/eco.odb
eco-lane-final: $(ECO_LANE)/final.def
eco-lane-views: $(ECO_LANE)/prm_lane.lef $(foreach corner,$(KIT_CORNERS),$(ECO_LANE)/prm_lane_$(corner).lib)
eco-lane-gds: $(ECO_LANE)/final.gds

eco-top: eco-top-final eco-top-gds eco-top-synth
eco-top-edit: $(ECO_TOP)/edit.odb
eco-top-repair: $(ECO_TOP)/eco.odb
eco-top-final: $(ECO_TOP)/final.def
eco-top-gds: $(ECO_TOP)/final.gds

# lane on the updated kit
# The lane's own stages run unchanged on the ECO folder, with the updated
# Liberty, wire estimates and extraction rules in place of the kit's.
ECO_LANE_SLOW_LIBS = $(KIT_UPDATE_LIBS_SS) $(KIT_SRAM_LIBS)
ECO_LANE_FAST_LIBS = $(KIT_UPDATE_LIBS_FF) $(KIT_SRAM_LIBS)
eco_lane_env = LANE_BUILD=$(ECO_LANE) LANE_THREADS=$(ECO_THREADS) \
  LANE_SLOW_LIBS='$(ECO_LANE_SLOW_LIBS)' LANE_FAST_LIBS='$(ECO_LANE_FAST_LIBS)' \
  LANE_RC=$(KIT_UPDATE_RC) LANE_RCX=$(KIT_UPDATE_RCX) LANE_FUNC_SDC=$(LANE_FUNC_SDC) \
  LANE_SHIFT_SDC=$(LANE_SHIFT_SDC) LANE_DONT_USE='$(LANE_DONT_USE)' \
  ECO_START=$(ECO_LANE_START) ECO_BUILD=$(ECO_LANE) ECO_KIT_LIBS='$(KIT_LIBS_SS)'
ECO_LANE_FILES = flow/lane/settings.tcl $(KIT_UPDATE_FILES) $(KIT_SRAM_LIBS) $(LANE_FUNC_SDC) $(LANE_SHIFT_SDC)

# $(1) script, $(2) log
define eco_lane_stage
	$(if $(PNR),,$(error PNR names no place-and-route command))
	mkdir -p $(ECO_LANE)
	$(eco_lane_env) $(PNR) -exit $(1) 2>&1 | tee $(ECO_LANE)/$(2).log
endef

# replacement of the withdrawn cells, incremental route
$(ECO_LANE)/edit.inputs: $(ECO_LANE_START) $(KIT_UPDATE_FILES) FORCE
	$(call stamp,$(ECO_SCRIPTS) flow/update/lane_edit.tcl $(ECO_LANE_FILES) $(KIT_LIBS_SS) $(ECO_LANE_START),$(LANE_DONT_USE))

$(ECO_LANE)/edit.odb $(ECO_LANE)/edit.spef &: $(ECO_LANE)/edit.inputs
	$(call eco_lane_stage,flow/update/lane_edit.tcl,edit)

# repair in both modes at both corners
$(ECO_LANE)/repair.inputs: $(ECO_LANE)/edit.odb $(ECO_LANE)/edit.spef FORCE
	$(call stamp,$(ECO_SCRIPTS) flow/update/lane_repair.tcl $(ECO_LANE_FILES) $(ECO_LANE)/edit.odb \
	    $(ECO_LANE)/edit.spef,$(LANE_DONT_USE))

$(ECO_LANE)/eco.odb: $(ECO_LANE)/repair.inputs
	$(call eco_lane_stage,flow/update/lane_repair.tcl,repair)

# fill, checks and extraction, as the frozen lane
$(ECO_LANE)/final.inputs: $(ECO_LANE)/eco.odb FORCE
	$(call stamp,flow/lane/finish.tcl $(ECO_LANE_FILES) $<,$(PNR))

$(ECO_LANE)/final.odb $(ECO_LANE)/final.def $(ECO_LANE)/final.spef &: $(ECO_LANE)/final.inputs
	$(call eco_lane_stage,flow/lane/finish.tcl,finish)

# timing views, one corner a session, and the abstract with the slow one
ECO_LANE_VIEW_INPUTS = $(ECO_LANE)/final.odb $(ECO_LANE)/final.spef flow/lane/views.tcl flow/lane/settings.tcl \
                       $(LANE_FUNC_SDC) $(KIT_SRAM_LIBS)

# $(1) corner, $(2) abstract to write too
define eco_lane_view
	$(if $(PNR),,$(error PNR names no place-and-route command))
	$(eco_lane_env) LANE_VIEW_CORNER=$(1) LANE_VIEW_LIBS='$(KIT_UPDATE_LIBS_$(1)) $(KIT_SRAM_LIBS)' \
	    LANE_VIEW_LEF='$(2)' $(PNR) -exit flow/lane/views.tcl 2>&1 | tee $(ECO_LANE)/views_$(1).log
endef

$(ECO_LANE)/prm_lane.lef $(ECO_LANE)/prm_lane_SS.lib &: $(ECO_LANE_VIEW_INPUTS) $(KIT_UPDATE_LIBS_SS)
	$(call eco_lane_view,SS,$(ECO_LANE)/prm_lane.lef)

$(ECO_LANE)/prm_lane_TT.lib: $(ECO_LANE_VIEW_INPUTS) $(KIT_UPDATE_LIBS_TT)
	$(call eco_lane_view,TT)

$(ECO_LANE)/prm_lane_FF.lib: $(ECO_LANE_VIEW_INPUTS) $(KIT_UPDATE_LIBS_FF)
	$(call eco_lane_view,FF)

# layout, with the updated cell abstracts
# The layout reader takes relative LEF paths from the DEF's folder and draws
# the cells that it then misses as empty boxes, so the paths are given whole.
$(ECO_LANE)/final.gds: $(ECO_LANE)/final.def flow/lane/gds.py $(KIT_TECH_LEF) $(KIT_UPDATE_CELL_LEFS) \
                       $(KIT_SRAM_LEFS) $(KIT_CELL_GDS) $(LANE_LYT) flow/update/update.mk
	$(LANE_PYTHON) flow/lane/gds.py --def $< --lyt $(LANE_LYT) --out $@ \
	    --lef $(abspath $(KIT_TECH_LEF) $(KIT_UPDATE_CELL_LEFS) $(KIT_SRAM_LEFS)) --gds $(KIT_CELL_GDS) \
	    2>&1 | tee $(ECO_LANE)/gds.log
	! grep -q 'Macro not found' $(ECO_LANE)/gds.log

# top on the updated kit and the ECO lane
# The top's own stages run unchanged on the ECO folder, with the updated kit
# and the ECO lane's views.
ECO_TOP_LANE_LIBS = $(ECO_LANE)/prm_lane_SS.lib $(ECO_LANE)/prm_lane_FF.lib
eco_top_env = TOP_BUILD=$(ECO_TOP) TOP_THREADS=$(ECO_THREADS) KIT_LIBS_SS='$(KIT_UPDATE_LIBS_SS)' \
  KIT_LIBS_FF='$(KIT_UPDATE_LIBS_FF)' KIT_RC=$(KIT_UPDATE_RC) KIT_RCX=$(KIT_UPDATE_RCX) \
  TOP_LANE_LIB=$(ECO_LANE)/prm_lane_SS.lib TOP_LANE_LIB_FF=$(ECO_LANE)/prm_lane_FF.lib \
  TOP_SDC=$(TOP_PD_SDC) TOP_SHIFT_SDC=$(TOP_PD_SHIFT_SDC) TOP_DONT_USE='$(TOP_DONT_USE)' \
  ECO_START=$(ECO_TOP_START) ECO_KIT_LIBS='$(KIT_LIBS_SS)'
ECO_TOP_FILES = flow/top/settings.tcl flow/top/scenes.tcl $(KIT_UPDATE_FILES) $(ECO_TOP_LANE_LIBS) \
                $(TOP_PD_SDC) $(TOP_PD_SHIFT_SDC)

# $(1) script, $(2) log
define eco_top_stage
	$(if $(PNR),,$(error PNR names no place-and-route command))
	mkdir -p $(ECO_TOP)
	$(eco_top_env) $(PNR) -exit -threads $(ECO_THREADS) -log $(ECO_TOP)/$(2).log $(1)
endef

# replacement of the withdrawn cells, incremental route
$(ECO_TOP)/edit.inputs: $(ECO_TOP_START) $(KIT_UPDATE_FILES) $(ECO_TOP_LANE_LIBS) FORCE
	$(call stamp,$(ECO_SCRIPTS) flow/update/top_edit.tcl $(ECO_TOP_FILES) $(KIT_LIBS_SS) $(ECO_TOP_START),$(TOP_DONT_USE))

$(ECO_TOP)/edit.odb $(ECO_TOP)/edit.spef &: $(ECO_TOP)/edit.inputs
	$(call eco_top_stage,flow/update/top_edit.tcl,edit)

# repair in both modes at both corners
$(ECO_TOP)/repair.inputs: $(ECO_TOP)/edit.odb $(ECO_TOP)/edit.spef FORCE
	$(call stamp,$(ECO_SCRIPTS) flow/update/top_repair.tcl $(ECO_TOP_FILES) $(ECO_TOP)/edit.odb \
	    $(ECO_TOP)/edit.spef,$(TOP_DONT_USE))

$(ECO_TOP)/eco.odb: $(ECO_TOP)/repair.inputs
	$(call eco_top_stage,flow/update/top_repair.tcl,repair)

# fill, supply check and extraction, as the frozen top
$(ECO_TOP)/final.inputs: $(ECO_TOP)/eco.odb FORCE
	$(call stamp,flow/top/finish.tcl $(ECO_TOP_FILES) $<,$(PNR))

$(ECO_TOP)/final.odb $(ECO_TOP)/final.def $(ECO_TOP)/final.spef &: $(ECO_TOP)/final.inputs
	$(call eco_top_stage,flow/top/finish.tcl,finish)

# layout, with the ECO lane's own layout merged in
$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def $(ECO_LANE)/final.gds $(ECO_LANE)/prm_lane.lef flow/top/gds.py \
                      $(TOP_PD_LYT) $(KIT_TECH_LEF) $(KIT_UPDATE_CELL_LEFS) $(KIT_CELL_GDS) flow/update/update.mk
	$(TOP_PD_PYTHON) flow/top/gds.py --def $< --lyt $(TOP_PD_LYT) \
	    --lef $(KIT_TECH_LEF) $(KIT_UPDATE_CELL_LEFS) $(ECO_LANE)/prm_lane.lef --gds $(KIT_CELL_GDS) \
	    --block $(ECO_LANE)/final.gds --out $@ 2>&1 | tee $(ECO_TOP)/gds.log

# synthesis netlists with the same replacements
# Sign-off proves each ECO layout equal to these copies of the frozen netlists.
# $(1) design, $(2) frozen netlist, $(3) copy, $(4) abstracts
define eco_netlist
	$(if $(PNR),,$(error PNR names no place-and-route command))
	mkdir -p $(@D)
	ECO_KIT_LIBS='$(KIT_LIBS_SS)' ECO_LIBS='$(KIT_UPDATE_LIBS_SS)' KIT_TECH_LEF=$(KIT_TECH_LEF) \
	    ECO_LEFS='$(KIT_CELL_LEFS) $(4)' ECO_NETLIST=$(2) ECO_NETLIST_OUT=$(3) ECO_DESIGN=$(1) \
	    $(PNR) -exit flow/update/netlist.tcl 2>&1 | tee $(3:.v=.log)
	test -s $(3)
endef

eco-lane-synth: $(ECO_LANE)/synth.v
eco-top-synth: $(ECO_TOP)/synth.v

$(ECO_LANE)/synth.v: $(LANE_SYNTH)/prm_lane.v flow/update/netlist.tcl $(ECO_SCRIPTS) $(KIT_UPDATE_LIBS_SS)
	$(call eco_netlist,prm_lane,$<,$@,$(KIT_SRAM_LEFS))

$(ECO_TOP)/synth.v: $(TOP_SYNTH)/prm_top.v $(ECO_LANE)/prm_lane.lef flow/update/netlist.tcl $(ECO_SCRIPTS) \
                    $(KIT_UPDATE_LIBS_SS)
	$(call eco_netlist,prm_top,$<,$@,$(ECO_LANE)/prm_lane.lef)

# measured results
# No withdrawn cell in any netlist of the ECO, and the lane's SRAMs exactly
# where the frozen lane has them.
ECO_CHECKS = build/eco/checks
ECO_HANDOFF_NETLISTS ?= build/handoff/eco/verilog/prm_lane.v build/handoff/eco/verilog/prm_top.v
ECO_NETLISTS = $(ECO_LANE)/final.def $(ECO_TOP)/final.def $(ECO_LANE)/synth.v $(ECO_TOP)/synth.v \
               $(ECO_HANDOFF_NETLISTS)
ECO_LANE_FROZEN_DEF = $(ECO_LANE_START:.odb=.def)
ECO_LANE_MACROS = 14

.PHONY: check-eco-withdrawn check-eco-withdrawn-fails check-eco-macros check-eco-macros-fails

check-eco-withdrawn: $(ECO_NETLISTS) scripts/check_withdrawn.tcl
	mkdir -p $(ECO_CHECKS)
	$(TCLSH) scripts/check_withdrawn.tcl -withdrawn '$(KIT_UPDATE_WITHDRAWN)' $(ECO_NETLISTS) \
	    | tee $(ECO_CHECKS)/withdrawn.log

# The check must refuse a copy of the lane's netlist with one full adder left in.
check-eco-withdrawn-fails: $(ECO_LANE)/synth.v scripts/check_withdrawn.tcl
	mkdir -p $(ECO_CHECKS)
	sed '0,/^\( *\)XOR2x2_ASAP7_75t_L /s//\1FAx1_ASAP7_75t_L /' $< > $(ECO_CHECKS)/adder_left.v
	! $(TCLSH) scripts/check_withdrawn.tcl -withdrawn '$(KIT_UPDATE_WITHDRAWN)' $(ECO_CHECKS)/adder_left.v \
	    > $(ECO_CHECKS)/adder_left.log 2>&1
	grep 'holds 1 withdrawn cell FAx1_ASAP7_75t_L' $(ECO_CHECKS)/adder_left.log

check-eco-macros: $(ECO_LANE_FROZEN_DEF) $(ECO_LANE)/final.def scripts/check_macros.tcl
	mkdir -p $(ECO_CHECKS)
	$(TCLSH) scripts/check_macros.tcl -masters '$(KIT_SRAMS)' -count $(ECO_LANE_MACROS) \
	    $(ECO_LANE_FROZEN_DEF) $(ECO_LANE)/final.def | tee $(ECO_CHECKS)/macros.log

# The check must refuse a copy of the ECO lane with one grid bank moved by a
# track.
check-eco-macros-fails: $(ECO_LANE_FROZEN_DEF) $(ECO_LANE)/final.def scripts/check_macros.tcl
	mkdir -p $(ECO_CHECKS)
	awk '!done && $$3 == "fakeram_256x64" && $$5 == "FIXED" { $$7 += 48; done = 1 } 1' $(ECO_LANE)/final.def \
	    > $(ECO_CHECKS)/bank_moved.def
	! $(TCLSH) scripts/check_macros.tcl -masters '$(KIT_SRAMS)' -count $(ECO_LANE_MACROS) \
	    $(ECO_LANE_FROZEN_DEF) $(ECO_CHECKS)/bank_moved.def > $(ECO_CHECKS)/bank_moved.log 2>&1
	grep 'moved from' $(ECO_CHECKS)/bank_moved.log

# utilization of the routed ECO lane, held to the frozen lane's target
.PHONY: check-eco-util-lane

check-eco-util-lane: $(ECO_LANE)/final.odb scripts/utilization.tcl
	UTIL_DB=$< UTIL_TARGET=52 UTIL_WINDOW=1 $(PNR) -exit scripts/utilization.tcl
