LANE_PD = build/lane
LANE_NETLIST ?= $(LANE_SYNTH)/prm_lane.v
LANE_FUNC_SDC ?= constraints/prm_lane_func.sdc
LANE_THREADS = 4
LANE_VIEWER ?= openroad
LANE_CORE_WIDTH ?=

LANE_TRACKS ?= $(KIT_DIR)/openRoad/make_tracks.tcl
LANE_RC ?= $(KIT_DIR)/setRC.tcl
LANE_SLOW_LIBS = $(KIT_LIBS_SS) $(KIT_SRAM_LIBS)

export LANE_NETLIST LANE_FUNC_SDC LANE_THREADS LANE_CORE_WIDTH LANE_DONT_USE
export LANE_TRACKS LANE_RC LANE_SLOW_LIBS
export KIT_TECH_LEF KIT_CELL_LEFS KIT_SRAM_LEFS
export LANE_BUILD = $(LANE_PD)

LANE_SCRIPTS = flow/lane/settings.tcl flow/lane/kit.tcl
LANE_KIT_FILES = $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_SRAM_LEFS) $(LANE_SLOW_LIBS) \
                 $(LANE_TRACKS) $(LANE_RC)
LANE_WORDS = $(PNR) $(LANE_THREADS) $(LANE_CORE_WIDTH) $(LANE_DONT_USE)

# $(1) stage
define lane_stage
	$(if $(PNR),,$(error PNR names no place-and-route command))
	$(PNR) -exit flow/lane/$(1).tcl 2>&1 | tee $(LANE_PD)/$(1).log
endef

.PHONY: lane-floorplan lane-pdn lane-place lane-image lane-check lane-check-fails

lane-floorplan: $(LANE_PD)/floorplan.odb
lane-pdn: $(LANE_PD)/pdn.odb
lane-place: $(LANE_PD)/place.odb
lane-image: $(LANE_PD)/lane_place.png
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
	$(call stamp,$(LANE_SCRIPTS) flow/lane/place.tcl flow/lane/scan.tcl $(LANE_KIT_FILES) \
	    $(LANE_FUNC_SDC) $<,$(LANE_WORDS))

$(LANE_PD)/place.odb $(LANE_PD)/place.def $(LANE_PD)/prm_lane.lef &: $(LANE_PD)/place.inputs
	$(call lane_stage,place)

# picture with the estimated congestion
$(LANE_PD)/lane_place.png: $(LANE_PD)/place.def flow/lane/image.tcl
	LANE_IMAGE_DEF=$(abspath $<) LANE_IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	    $(LANE_VIEWER) -no_init -exit flow/lane/image.tcl 2>&1 | tee $(LANE_PD)/image.log
	test -s $@

# floorplan and scan targets
$(LANE_PD)/check.passed: $(LANE_PD)/place.def scripts/check_floorplan.tcl flow/lane/settings.tcl
	rm -f $@
	LANE_CHECK_DEF=$< $(PNR) -exit scripts/check_floorplan.tcl \
	    2>&1 | tee $(LANE_PD)/check.log
	touch $@

# The check must refuse a copy with one macro turned so that its pins face the
# core edge.
lane-check-fails: $(LANE_PD)/place.def
	awk '!done && / fakeram[_0-9a-z]* .* FN ;$$/ { sub(/ FN ;$$/, " N ;"); done = 1 } 1' $< \
	    > $(LANE_PD)/place_flipped.def
	! LANE_CHECK_DEF=$(LANE_PD)/place_flipped.def \
	    $(PNR) -exit scripts/check_floorplan.tcl 2>&1 | tee $(LANE_PD)/check_flipped.log
	grep -q 'pins away from the channel' $(LANE_PD)/check_flipped.log
