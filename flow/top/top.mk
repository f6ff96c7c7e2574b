TOP_PD ?= build/top
TOP_PD_FLOW = flow/top
TOP_PD_THREADS = 4
TOP_PD_NETLIST ?= build/synth_top/prm_top.v
TOP_PD_SDC ?= constraints/prm_top_func.sdc
TOP_PD_LANE_LEF ?= build/lane/prm_lane.lef
TOP_PD_LANE_LIB ?= build/lane/prm_lane_SS.lib
TOP_PD_LANE_LIB_FF ?= build/lane/prm_lane_FF.lib
TOP_PD_LANE_GDS ?= build/lane/final.gds
TOP_PD_SHIFT_SDC ?= constraints/prm_top_shift.sdc
TOP_PD_LYT ?= $(KIT_DIR)/KLayout/asap7.lyt
TOP_PD_RC ?= $(KIT_DIR)/setRC.tcl
TOP_PD_RCX ?= $(KIT_DIR)/rcx_patterns.rules
TOP_PD_GRADE_SETTINGS ?=
TOP_PD_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
OPENROAD ?= openroad

.PHONY: top-floorplan top-pdn top-scan top-place top-image top-check top-check-fails
.PHONY: top-cts top-route top-eco top-final top-gds top-final-image

top-floorplan: $(TOP_PD)/floorplan.odb
top-pdn: $(TOP_PD)/pdn.odb
top-scan: $(TOP_PD)/scan.odb
top-place: $(TOP_PD)/place.odb
top-image: $(TOP_PD)/top_place.png
top-check: $(TOP_PD)/floorplan_check.passed
top-cts: $(TOP_PD)/cts.odb
top-route: $(TOP_PD)/route.odb
top-eco: $(TOP_PD)/eco.odb
top-final: $(TOP_PD)/final.def
top-gds: $(TOP_PD)/final.gds
top-final-image: $(TOP_PD)/top_final.png

top_pd_env = KIT_TECH_LEF='$(KIT_TECH_LEF)' KIT_CELL_LEFS='$(KIT_CELL_LEFS)' \
  KIT_LIBS_SS='$(KIT_LIBS_SS)' KIT_TRACKS='$(KIT_DIR)/openRoad/make_tracks.tcl' \
  KIT_RC='$(TOP_PD_RC)' TOP_NETLIST='$(TOP_PD_NETLIST)' TOP_SDC='$(TOP_PD_SDC)' \
  TOP_LANE_LEF='$(TOP_PD_LANE_LEF)' TOP_LANE_LIB='$(TOP_PD_LANE_LIB)' \
  TOP_BUILD='$(TOP_PD)' TOP_THREADS='$(TOP_PD_THREADS)' \
  KIT_LIBS_FF='$(KIT_LIBS_FF)' KIT_RCX='$(TOP_PD_RCX)' TOP_DONT_USE='$(TOP_DONT_USE)' \
  TOP_LANE_LIB_FF='$(TOP_PD_LANE_LIB_FF)' TOP_SHIFT_SDC='$(TOP_PD_SHIFT_SDC)' \
  TOP_GRADE_SETTINGS='$(TOP_PD_GRADE_SETTINGS)'

top_pd_common = $(TOP_PD_FLOW)/settings.tcl $(TOP_PD_FLOW)/views.tcl $(TOP_PD_FLOW)/top.mk \
  $(TOP_PD_LANE_LEF) $(TOP_PD_GRADE_SETTINGS)

# one stage of the layout, $(1) its name
define top_pd_stage
	$(if $(PNR),,$(error PNR names no place-and-route command))
	$(top_pd_env) $(PNR) -exit -threads $(TOP_PD_THREADS) -log $(TOP_PD)/$(1).log $(TOP_PD_FLOW)/$(1).tcl
endef

# floorplan
$(TOP_PD)/floorplan.inputs: $(TOP_PD_NETLIST) FORCE
	$(call stamp,$(top_pd_common) $(TOP_PD_FLOW)/floorplan.tcl $(TOP_PD_NETLIST),$(top_pd_env) $(PNR))

$(TOP_PD)/floorplan.odb: $(TOP_PD)/floorplan.inputs
	$(call top_pd_stage,floorplan)

# power grid and bump feed points
$(TOP_PD)/pdn.inputs: $(TOP_PD)/floorplan.odb FORCE
	$(call stamp,$(top_pd_common) $(TOP_PD_FLOW)/pdn.tcl $<,$(top_pd_env) $(PNR))

$(TOP_PD)/pdn.odb $(TOP_PD)/power_sources.toml &: $(TOP_PD)/pdn.inputs
	$(call top_pd_stage,pdn)

# scan flops
$(TOP_PD)/scan.inputs: $(TOP_PD)/pdn.odb FORCE
	$(call stamp,$(top_pd_common) $(TOP_PD_FLOW)/scan.tcl $<,$(top_pd_env) $(PNR))

$(TOP_PD)/scan.odb: $(TOP_PD)/scan.inputs
	$(call top_pd_stage,scan)

# placement, scan chains and repair
$(TOP_PD)/place.inputs: $(TOP_PD)/scan.odb $(TOP_PD_SDC) $(TOP_PD_LANE_LIB) FORCE
	$(call stamp,$(top_pd_common) $(TOP_PD_FLOW)/place.tcl $(TOP_PD_FLOW)/stitch.tcl flow/spares.tcl $< $(TOP_PD_SDC) \
	    $(TOP_PD_LANE_LIB),$(top_pd_env) $(PNR))

$(TOP_PD)/place.odb $(TOP_PD)/place.def $(TOP_PD)/place.v $(TOP_PD)/scan_chains.txt &: $(TOP_PD)/place.inputs
	$(call top_pd_stage,place)

# clock tree, repair in both modes at both corners
# The lanes' views are order-only, so that the top never rebuilds a lane. Their
# content still counts through the stamps.
top_pd_lane_views = $(TOP_PD_LANE_LIB) $(TOP_PD_LANE_LIB_FF)
top_pd_timing = $(TOP_PD_FLOW)/scenes.tcl $(TOP_PD_SDC) $(TOP_PD_SHIFT_SDC) $(top_pd_lane_views)

$(TOP_PD)/cts.inputs: $(TOP_PD)/place.odb FORCE | $(top_pd_lane_views)
	$(call stamp,$(top_pd_common) $(top_pd_timing) $(TOP_PD_FLOW)/cts.tcl flow/scan_order.tcl $<,$(top_pd_env) $(PNR))

$(TOP_PD)/cts.odb: $(TOP_PD)/cts.inputs
	$(call top_pd_stage,cts)

# global route, repair, detailed route
$(TOP_PD)/route.inputs: $(TOP_PD)/cts.odb FORCE | $(top_pd_lane_views)
	$(call stamp,$(top_pd_common) $(top_pd_timing) $(TOP_PD_FLOW)/route.tcl $<,$(top_pd_env) $(PNR))

$(TOP_PD)/route.odb $(TOP_PD)/route.spef &: $(TOP_PD)/route.inputs
	$(call top_pd_stage,route)

# repair on extracted wires, incremental route
$(TOP_PD)/eco.inputs: $(TOP_PD)/route.odb $(TOP_PD)/route.spef FORCE | $(top_pd_lane_views)
	$(call stamp,$(top_pd_common) $(top_pd_timing) $(TOP_PD_FLOW)/eco.tcl $(TOP_PD)/route.odb \
	    $(TOP_PD)/route.spef,$(top_pd_env) $(PNR))

$(TOP_PD)/eco.odb: $(TOP_PD)/eco.inputs
	$(call top_pd_stage,eco)

# fill, supply check, final database, timing in both modes
$(TOP_PD)/final.inputs: $(TOP_PD)/eco.odb FORCE | $(top_pd_lane_views)
	$(call stamp,$(top_pd_common) $(top_pd_timing) $(TOP_PD_FLOW)/finish.tcl $<,$(top_pd_env) $(PNR))

$(TOP_PD)/final.odb $(TOP_PD)/final.def $(TOP_PD)/final.spef &: $(TOP_PD)/final.inputs
	$(call top_pd_stage,finish)

# layout, with the lanes' own layouts merged in
$(TOP_PD)/gds.inputs: $(TOP_PD)/final.def FORCE | $(TOP_PD_LANE_GDS)
	$(call stamp,$(TOP_PD_FLOW)/gds.py $< $(TOP_PD_LANE_GDS) $(TOP_PD_LANE_LEF) $(TOP_PD_LYT) $(KIT_TECH_LEF) \
	    $(KIT_CELL_LEFS) $(KIT_CELL_GDS),$(TOP_PD_PYTHON))

$(TOP_PD)/final.gds: $(TOP_PD)/gds.inputs
	$(TOP_PD_PYTHON) $(TOP_PD_FLOW)/gds.py --def $(TOP_PD)/final.def --lyt $(TOP_PD_LYT) \
	    --lef $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(TOP_PD_LANE_LEF) --gds $(KIT_CELL_GDS) \
	    --block $(TOP_PD_LANE_GDS) --out $@ 2>&1 | tee $(TOP_PD)/gds.log

# picture of the routed top
$(TOP_PD)/top_final.inputs: $(TOP_PD)/final.def FORCE
	$(call stamp,$(TOP_PD_FLOW)/final_image.tcl $< $(TOP_PD_LANE_LEF),$(OPENROAD))

$(TOP_PD)/top_final.png: $(TOP_PD)/top_final.inputs
	$(top_pd_env) TOP_IMAGE_DEF='$(TOP_PD)/final.def' TOP_IMAGE='$@' QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit -no_splash -threads $(TOP_PD_THREADS) $(TOP_PD_FLOW)/final_image.tcl \
	    2>&1 | tee $(TOP_PD)/final_image.log
	test -s $@

# picture of the placed top
$(TOP_PD)/top_place.inputs: $(TOP_PD)/place.def FORCE
	$(call stamp,$(TOP_PD_FLOW)/image.tcl $< $(TOP_PD_LANE_LEF),$(OPENROAD))

$(TOP_PD)/top_place.png: $(TOP_PD)/top_place.inputs
	$(top_pd_env) TOP_IMAGE_DEF='$(TOP_PD)/place.def' TOP_IMAGE='$@' QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit -no_splash -threads $(TOP_PD_THREADS) $(TOP_PD_FLOW)/image.tcl

# floorplan and scan targets on the placed top
top_pd_check = $(top_pd_env) $(OPENROAD) -exit -no_splash -threads $(TOP_PD_THREADS) \
  scripts/check_top_floorplan.tcl

$(TOP_PD)/floorplan_check.inputs: $(TOP_PD)/place.def FORCE
	$(call stamp,scripts/check_top_floorplan.tcl scripts/check_spares.tcl $(top_pd_common) $(TOP_PD_SDC) $(TOP_PD)/place.def,$(OPENROAD))

$(TOP_PD)/floorplan_check.passed: $(TOP_PD)/floorplan_check.inputs
	rm -f $@
	TOP_CHECK_DEF='$(TOP_PD)/place.def' $(top_pd_check) 2>&1 | tee $(TOP_PD)/floorplan_check.txt
	touch $@

# The check must reject a copy of the placed top with two lanes swapped, one
# whose placement blockages are soft, one with a row at mid-height across
# the lanes and channels, and one whose island r1 holds NOR spares of
# another size.
top-check-fails: $(TOP_PD)/place.def
	mkdir -p $(TOP_PD)/broken
	sed -e 's/- u_lane_1 /- u_lane_swap /; s/- u_lane_2 /- u_lane_1 /; s/- u_lane_swap /- u_lane_2 /' \
	    $< > $(TOP_PD)/broken/lanes_swapped.def
	sed -e 's/- PLACEMENT RECT/- PLACEMENT + SOFT RECT/' $< > $(TOP_PD)/broken/soft_keep_outs.def
	awk '/^DIEAREA/ { middle = int($$8 / 540) * 270 } { print } \
	    /^ROW / && !done { $$2 = "ROW_BESIDE_LANES"; $$5 += middle; print; done = 1 }' \
	    $< > $(TOP_PD)/broken/row_beside_lanes.def
	awk '/^ *- spare_r1_nor2_[0-9]+ NOR2x1_ASAP7_75t_L/ { sub(/NOR2x1_/, "NOR2x2_") } 1' \
	    $< > $(TOP_PD)/broken/spare_swapped.def
	for def in lanes_swapped soft_keep_outs row_beside_lanes spare_swapped; do \
	    if TOP_CHECK_DEF=$(TOP_PD)/broken/$$def.def $(top_pd_check) > $(TOP_PD)/broken/$$def.txt 2>&1; then \
	        echo "the check passed the broken copy $$def.def"; exit 1; \
	    fi; \
	    echo "$$def.def:"; grep FAIL $(TOP_PD)/broken/$$def.txt; \
	done
