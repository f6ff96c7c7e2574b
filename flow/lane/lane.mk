LANE_PD ?= build/lane
LANE_NETLIST ?= $(LANE_SYNTH)/prm_lane.v
LANE_FUNC_SDC ?= constraints/prm_lane_func.sdc
LANE_SHIFT_SDC ?= constraints/prm_lane_shift.sdc
LANE_THREADS = 4
LANE_VIEWER ?= openroad
LANE_CORE_WIDTH ?=

LANE_TRACKS ?= $(KIT_DIR)/openRoad/make_tracks.tcl
LANE_RC ?= $(KIT_DIR)/setRC.tcl
LANE_SLOW_LIBS = $(KIT_LIBS_SS) $(KIT_SRAM_LIBS)
LANE_FAST_LIBS = $(KIT_LIBS_FF) $(KIT_SRAM_LIBS)
LANE_RCX ?= $(KIT_DIR)/rcx_patterns.rules
LANE_LYT ?= $(KIT_DIR)/KLayout/asap7.lyt
LANE_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

export LANE_NETLIST LANE_FUNC_SDC LANE_SHIFT_SDC LANE_THREADS LANE_CORE_WIDTH LANE_DONT_USE
export LANE_TRACKS LANE_RC LANE_RCX LANE_SLOW_LIBS LANE_FAST_LIBS LANE_GRADE_SETTINGS
export KIT_TECH_LEF KIT_CELL_LEFS KIT_SRAM_LEFS
export LANE_BUILD = $(LANE_PD)

LANE_GRADE_SETTINGS ?=
LANE_SCRIPTS = flow/lane/settings.tcl flow/lane/kit.tcl $(LANE_GRADE_SETTINGS)
LANE_KIT_FILES = $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_SRAM_LEFS) $(LANE_SLOW_LIBS) \
                 $(LANE_TRACKS) $(LANE_RC)
LANE_WORDS = $(PNR) $(LANE_THREADS) $(LANE_CORE_WIDTH) $(LANE_DONT_USE)

# $(1) stage
define lane_stage
	$(if $(PNR),,$(error PNR names no place-and-route command))
	$(PNR) -exit flow/lane/$(1).tcl 2>&1 | tee $(LANE_PD)/$(1).log
endef

.PHONY: lane-floorplan lane-pdn lane-place lane-image lane-check lane-check-fails
.PHONY: lane lane-cts lane-route lane-final lane-views lane-gds lane-final-image

lane: lane-final lane-views lane-gds lane-final-image
lane-floorplan: $(LANE_PD)/floorplan.odb
lane-pdn: $(LANE_PD)/pdn.odb
lane-place: $(LANE_PD)/place.odb
lane-image: $(LANE_PD)/lane_place.png
lane-cts: $(LANE_PD)/cts.odb
lane-route: $(LANE_PD)/route.odb
lane-final: $(LANE_PD)/final.def
lane-views: $(LANE_PD)/prm_lane.lef $(foreach corner,$(KIT_CORNERS),$(LANE_PD)/prm_lane_$(corner).lib)
lane-gds: $(LANE_PD)/final.gds
lane-final-image: $(LANE_PD)/lane_final.png
lane-check: $(LANE_PD)/check.passed

# floorplan, scan flops
$(LANE_PD)/floorplan.inputs: $(LANE_NETLIST) FORCE
	$(call stamp,$(LANE_SCRIPTS) flow/lane/floorplan.tcl flow/lane/scan.tcl $(LANE_KIT_FILES) \
	    $(LANE_NETLIST),$(LANE_WORDS))

$(LANE_PD)/floorplan.odb: $(LANE_PD)/floorplan.inputs
	$(call lane_stage,floorplan)

# power grid
$(LANE_PD)/pdn.inputs: $(LANE_PD)/floorplan.odb FORCE
	$(call stamp,$(LANE_SCRIPTS) flow/lane/pdn.tcl $(LANE_KIT_FILES) $<,$(LANE_WORDS))

$(LANE_PD)/pdn.odb: $(LANE_PD)/pdn.inputs
	$(call lane_stage,pdn)

# placement, chains, repair
$(LANE_PD)/place.inputs: $(LANE_PD)/pdn.odb FORCE
	$(call stamp,$(LANE_SCRIPTS) flow/lane/place.tcl flow/lane/scan.tcl flow/spares.tcl $(LANE_KIT_FILES) \
	    $(LANE_FUNC_SDC) $<,$(LANE_WORDS))

$(LANE_PD)/place.odb $(LANE_PD)/place.def &: $(LANE_PD)/place.inputs
	$(call lane_stage,place)

# clock tree, repair at both corners
$(LANE_PD)/cts.inputs: $(LANE_PD)/place.odb FORCE
	$(call stamp,$(LANE_SCRIPTS) flow/lane/cts.tcl flow/scan_order.tcl $(LANE_KIT_FILES) $(LANE_FAST_LIBS) \
	    $(LANE_FUNC_SDC) $(LANE_SHIFT_SDC) $<,$(LANE_WORDS))

$(LANE_PD)/cts.odb: $(LANE_PD)/cts.inputs
	$(call lane_stage,cts)

# global route, repair, detailed route
$(LANE_PD)/route.inputs: $(LANE_PD)/cts.odb FORCE
	$(call stamp,$(LANE_SCRIPTS) flow/lane/route.tcl $(LANE_KIT_FILES) $(LANE_FAST_LIBS) \
	    $(LANE_RCX) $(LANE_FUNC_SDC) $(LANE_SHIFT_SDC) $<,$(LANE_WORDS))

$(LANE_PD)/route.odb $(LANE_PD)/route.spef &: $(LANE_PD)/route.inputs
	$(call lane_stage,route)

# repair on extracted wires, incremental route
$(LANE_PD)/eco.inputs: $(LANE_PD)/route.odb $(LANE_PD)/route.spef FORCE
	$(call stamp,$(LANE_SCRIPTS) flow/lane/eco.tcl $(LANE_KIT_FILES) $(LANE_FAST_LIBS) \
	    $(LANE_FUNC_SDC) $(LANE_SHIFT_SDC) $(LANE_PD)/route.odb $(LANE_PD)/route.spef,$(LANE_WORDS))

$(LANE_PD)/eco.odb: $(LANE_PD)/eco.inputs
	$(call lane_stage,eco)

# fill, checks, timing in both modes
$(LANE_PD)/final.inputs: $(LANE_PD)/eco.odb FORCE
	$(call stamp,$(LANE_SCRIPTS) flow/lane/finish.tcl $(LANE_KIT_FILES) $(LANE_FAST_LIBS) \
	    $(LANE_RCX) $(LANE_FUNC_SDC) $(LANE_SHIFT_SDC) $<,$(LANE_WORDS))

$(LANE_PD)/final.odb $(LANE_PD)/final.def $(LANE_PD)/final.spef &: $(LANE_PD)/final.inputs
	$(call lane_stage,finish)

# timing views, one corner a session, and the abstract with the slow one
LANE_VIEW_INPUTS = $(LANE_PD)/final.odb $(LANE_PD)/final.spef flow/lane/views.tcl flow/lane/settings.tcl \
                   $(LANE_FUNC_SDC)

# $(1) corner, $(2) abstract to write too
define lane_view
	$(if $(PNR),,$(error PNR names no place-and-route command))
	LANE_VIEW_CORNER=$(1) LANE_VIEW_LIBS='$(KIT_LIBS_$(1)) $(KIT_SRAM_LIBS)' LANE_VIEW_LEF='$(2)' \
	    $(PNR) -exit flow/lane/views.tcl 2>&1 | tee $(LANE_PD)/views_$(1).log
endef

$(LANE_PD)/prm_lane.lef $(LANE_PD)/prm_lane_SS.lib &: $(LANE_VIEW_INPUTS) $(KIT_LIBS_SS)
	$(call lane_view,SS,$(LANE_PD)/prm_lane.lef)

$(LANE_PD)/prm_lane_TT.lib: $(LANE_VIEW_INPUTS) $(KIT_LIBS_TT)
	$(call lane_view,TT)

$(LANE_PD)/prm_lane_FF.lib: $(LANE_VIEW_INPUTS) $(KIT_LIBS_FF)
	$(call lane_view,FF)

# layout
$(LANE_PD)/final.gds: $(LANE_PD)/final.def flow/lane/gds.py $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_SRAM_LEFS) \
                      $(KIT_CELL_GDS) $(LANE_LYT)
	$(LANE_PYTHON) flow/lane/gds.py --def $< --lyt $(LANE_LYT) --out $@ \
	    --lef $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_SRAM_LEFS) --gds $(KIT_CELL_GDS) \
	    2>&1 | tee $(LANE_PD)/gds.log
	! grep -q 'Macro not found' $(LANE_PD)/gds.log

# picture of the routed lane
$(LANE_PD)/lane_final.png: $(LANE_PD)/final.def flow/lane/final_image.tcl
	LANE_IMAGE_DEF=$(abspath $<) LANE_IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	    $(LANE_VIEWER) -no_init -exit flow/lane/final_image.tcl 2>&1 | tee $(LANE_PD)/final_image.log
	test -s $@

# picture with the estimated congestion
$(LANE_PD)/lane_place.png: $(LANE_PD)/place.def flow/lane/image.tcl
	LANE_IMAGE_DEF=$(abspath $<) LANE_IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	    $(LANE_VIEWER) -no_init -exit flow/lane/image.tcl 2>&1 | tee $(LANE_PD)/image.log
	test -s $@

# floorplan and scan targets
$(LANE_PD)/check.passed: $(LANE_PD)/place.def scripts/check_floorplan.tcl scripts/check_spares.tcl flow/lane/settings.tcl
	rm -f $@
	LANE_CHECK_DEF=$< $(PNR) -exit scripts/check_floorplan.tcl \
	    2>&1 | tee $(LANE_PD)/check.log
	touch $@

# The check must refuse a copy with one macro turned so that its pins face the
# core edge, and one in which an island's NAND spares are of another size.
lane-check-fails: $(LANE_PD)/place.def
	awk '!done && / fakeram[_0-9a-z]* .* FN ;$$/ { sub(/ FN ;$$/, " N ;"); done = 1 } 1' $< \
	    > $(LANE_PD)/place_flipped.def
	! LANE_CHECK_DEF=$(LANE_PD)/place_flipped.def \
	    $(PNR) -exit scripts/check_floorplan.tcl 2>&1 | tee $(LANE_PD)/check_flipped.log
	grep -q 'pins away from the channel' $(LANE_PD)/check_flipped.log
	awk '/^ *- spare_l5_nand2_[0-9]+ NAND2x1_ASAP7_75t_L/ { sub(/NAND2x1_/, "NAND2x2_") } 1' $< \
	    > $(LANE_PD)/place_spare_swapped.def
	! LANE_CHECK_DEF=$(LANE_PD)/place_spare_swapped.def \
	    $(PNR) -exit scripts/check_floorplan.tcl 2>&1 | tee $(LANE_PD)/check_spare_swapped.log
	grep -q 'island l5 holds 0 nand2, expected 6' $(LANE_PD)/check_spare_swapped.log
