# metal revision 1 of the top, on the routed base top and the base lanes
METAL = build/metal
METAL_COPY = $(METAL)/src
METAL_TOP = $(METAL)/top
METAL_SYNTH = $(METAL)/synth
METAL_START ?= build/top/final.odb
METAL_START_SPEF ?= build/top/final.spef
METAL_PATCHES = eco/metal_rtl.patch eco/metal_tb.patch
METAL_RTL = $(patsubst rtl/%,$(METAL_COPY)/rtl/%,$(TOP_RTL))

.PHONY: metal-copy metal-synth metal-top metal-gds metal-image

metal-copy: $(METAL)/prm_top.json
metal-synth: $(METAL_SYNTH)/prm_top.v
metal-top: $(METAL_TOP)/final.def
metal-gds: $(METAL_TOP)/final.gds
metal-image: $(METAL_TOP)/top_final.png

# patched copy of the RTL and the testbench, and its design description
$(METAL)/copy.inputs: FORCE
	$(call stamp,$(TOP_RTL) $(wildcard tb/*.sv tb/models/*.v) $(METAL_PATCHES) designs/prm_top.json \
	    scripts/metal_design.py,)

$(METAL)/prm_top.json: $(METAL)/copy.inputs
	rm -rf $(METAL_COPY)
	mkdir -p $(METAL_COPY)
	cp -r rtl tb $(METAL_COPY)/
	for patch in $(METAL_PATCHES); do patch -d $(METAL_COPY) -p1 --no-backup-if-mismatch < $$patch; done
	python3 scripts/metal_design.py --design designs/prm_top.json --copy $(METAL_COPY) --out $@

# synthesis of the patched RTL, which the layout change is proved against
$(METAL_SYNTH)/prm_top.inputs: $(METAL)/prm_top.json FORCE
	$(call stamp,$(METAL_RTL) $(TOP_SDC) $(SYNTH_LIBS) $(SYNTH_MACRO_LIBS) $(SYNTH_TOOL_FILES) flow/kit.mk,$(TOP_SYNTH_WORDS))

$(METAL_SYNTH)/prm_top.v: $(METAL_SYNTH)/prm_top.inputs
	$(call synthesize,prm_top,$(METAL_SYNTH),$(TOP_SDC),$(METAL_RTL),prm_lane,core_rst_n apb_rst_n,$(TOP_DONT_USE))

# the change on the routed base top
metal_env = $(top_pd_env) TOP_BUILD=$(METAL_TOP) METAL_BUILD=$(METAL_TOP) \
  METAL_START=$(METAL_START) METAL_START_SPEF=$(METAL_START_SPEF)

$(METAL_TOP)/final.inputs: $(METAL_START) $(METAL_START_SPEF) FORCE | $(top_pd_lane_views)
	$(call stamp,flow/metal/connect.tcl flow/update/incremental.tcl $(top_pd_common) $(top_pd_timing) \
	    $(METAL_START) $(METAL_START_SPEF),$(top_pd_env) $(PNR))

$(METAL_TOP)/final.odb $(METAL_TOP)/final.def $(METAL_TOP)/final.spef &: $(METAL_TOP)/final.inputs
	$(if $(PNR),,$(error PNR names no place-and-route command))
	mkdir -p $(METAL_TOP)
	$(metal_env) $(PNR) -exit -threads $(TOP_PD_THREADS) -log $(METAL_TOP)/connect.log flow/metal/connect.tcl

# layout, with the base lane merged in
$(METAL_TOP)/final.gds: $(METAL_TOP)/final.def $(TOP_PD_LANE_GDS) $(TOP_PD_LANE_LEF) flow/top/gds.py \
                        $(TOP_PD_LYT) $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_CELL_GDS)
	$(TOP_PD_PYTHON) flow/top/gds.py --def $< --lyt $(TOP_PD_LYT) \
	    --lef $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(TOP_PD_LANE_LEF) --gds $(KIT_CELL_GDS) \
	    --block $(TOP_PD_LANE_GDS) --out $@ 2>&1 | tee $(METAL_TOP)/gds.log

# picture of the changed top
$(METAL_TOP)/top_final.png: $(METAL_TOP)/final.def flow/top/final_image.tcl
	$(top_pd_env) TOP_IMAGE_DEF='$<' TOP_IMAGE='$@' QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit -no_splash -threads $(TOP_PD_THREADS) flow/top/final_image.tcl \
	    2>&1 | tee $(METAL_TOP)/final_image.log
	test -s $@
