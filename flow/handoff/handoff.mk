HANDOFF ?= build/handoff
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_THREADS = 4
HANDOFF_CORNERS = $(KIT_CORNERS)
HANDOFF_MODES = func shift
HANDOFF_LEVELS = lane top
HANDOFF_DESIGNS = base eco metal fast

# databases of each design
HANDOFF_base_lane = build/lane
HANDOFF_base_top = build/top
HANDOFF_base_hint = make lane top-gds builds it
HANDOFF_eco_lane ?= build/eco/lane
HANDOFF_eco_top ?= build/eco/top
HANDOFF_eco_hint = the kit-update ECO builds it
HANDOFF_metal_lane = build/lane
HANDOFF_metal_top ?= build/metal/top
HANDOFF_metal_hint = make metal-top metal-gds builds it
HANDOFF_fast_lane = build/fast/lane
HANDOFF_fast_top = build/fast/top
HANDOFF_fast_hint = make fast-lane fast-top-gds builds it

# constraints of each design
$(foreach design,base eco metal,$(eval HANDOFF_$(design)_constraints = constraints))
HANDOFF_fast_constraints = constraints/fast

# libraries of each design and corner
# The ECO reads the updated kit where its make include defines it.
$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval HANDOFF_base_libs_$(corner) = $(KIT_LIBS_$(corner)))\
  $(eval HANDOFF_metal_libs_$(corner) = $(KIT_LIBS_$(corner)))\
  $(eval HANDOFF_eco_libs_$(corner) ?= $(or $(KIT_UPDATE_LIBS_$(corner)),$(KIT_LIBS_$(corner))))\
  $(eval HANDOFF_fast_libs_$(corner) = $(KIT_UPDATE_LIBS_$(corner))))

# $(1) design, $(2) level, $(3) corner
handoff_libs = $(HANDOFF_$(1)_libs_$(3)) \
  $(if $(filter lane,$(2)),$(KIT_SRAM_LIBS),$(HANDOFF_$(1)_lane)/prm_lane_$(3).lib)

# one level's database in a session, $(1) design, $(2) level
handoff_session = HANDOFF_CORNERS='$(HANDOFF_CORNERS)' HANDOFF_THREADS=$(HANDOFF_THREADS) \
  HANDOFF_ODB=$(HANDOFF_$(1)_$(2))/final.odb HANDOFF_SPEF=$(HANDOFF_$(1)_$(2))/final.spef \
  $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)='$(strip $(call handoff_libs,$(1),$(2),$(corner)))')

handoff_session_files = $(HANDOFF_$(1)_$(2))/final.odb $(HANDOFF_$(1)_$(2))/final.spef \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_libs,$(1),$(2),$(corner)))

# Inputs from the layout are hashed, never made here, so that a hand-off
# never rebuilds a level. A missing one stops the design with its name.
# $(1) files, $(2) design
define handoff_present
	@for file in $(1); do \
	    if [ ! -s $$file ]; then echo "handoff $(2): $$file is missing ($(HANDOFF_$(2)_hint))"; exit 1; fi; \
	done
endef

handoff_stamp_words = $(PNR) $(HANDOFF_CORNERS)
handoff_scripts = flow/handoff/handoff.mk flow/handoff/session.tcl

# stand-alone constraints
# $(1) design, $(2) level, $(3) mode
define handoff_sdc_rules
HANDOFF_SDC_$(1) += $(HANDOFF)/$(1)/sdc/prm_$(2)_$(3).sdc

$(HANDOFF_LOGS)/$(1)/sdc/prm_$(2)_$(3).inputs: FORCE
	$$(call handoff_present,$$(call handoff_session_files,$(1),$(2)),$(1))
	$$(call stamp,$$(call handoff_session_files,$(1),$(2)) $(HANDOFF_$(1)_constraints)/prm_$(2)_$(3).sdc /opt/signoff/sdc.tcl \
	    $(handoff_scripts) flow/handoff/sdc.tcl flow/handoff/sdc_check.tcl,$$(handoff_stamp_words))

$(HANDOFF)/$(1)/sdc/prm_$(2)_$(3).sdc: $(HANDOFF_LOGS)/$(1)/sdc/prm_$(2)_$(3).inputs
	$$(if $$(PNR),,$$(error PNR names no place-and-route command))
	mkdir -p $$(@D)
	$$(call handoff_session,$(1),$(2)) HANDOFF_SDC=$(HANDOFF_$(1)_constraints)/prm_$(2)_$(3).sdc HANDOFF_OUT=$$@ \
	    HANDOFF_SLACK=$(HANDOFF_LOGS)/$(1)/sdc/prm_$(2)_$(3).slack \
	    $$(PNR) -threads $(HANDOFF_THREADS) -exit flow/handoff/sdc.tcl 2>&1 | tee $(HANDOFF_LOGS)/$(1)/sdc/prm_$(2)_$(3).log
	$$(call handoff_session,$(1),$(2)) HANDOFF_OUT=$$@ \
	    HANDOFF_SLACK=$(HANDOFF_LOGS)/$(1)/sdc/prm_$(2)_$(3).slack \
	    HANDOFF_READ_BACK=$(HANDOFF_LOGS)/$(1)/sdc/prm_$(2)_$(3).read_back \
	    $$(PNR) -threads $(HANDOFF_THREADS) -exit flow/handoff/sdc_check.tcl 2>&1 \
	    | tee $(HANDOFF_LOGS)/$(1)/sdc/prm_$(2)_$(3).check.log
	grep -q '^stand-alone constraints: passed' $(HANDOFF_LOGS)/$(1)/sdc/prm_$(2)_$(3).check.log
endef

$(foreach design,$(HANDOFF_DESIGNS),$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  $(eval $(call handoff_sdc_rules,$(design),$(level),$(mode))))))

.PHONY: handoff-sdc handoff-sdc-fails

handoff-sdc: $(HANDOFF_SDC_base)

# The read-back must refuse the lane's functional constraints once their
# reference pins are taken out, as if they had been written before the tree.
HANDOFF_SDC_BROKEN = $(HANDOFF_LOGS)/broken/prm_lane_func.sdc

handoff-sdc-fails: $(HANDOFF)/base/sdc/prm_lane_func.sdc
	mkdir -p $(dir $(HANDOFF_SDC_BROKEN))
	sed -e 's/ -reference_pin \[get_pins {[^}]*}\]//' $< > $(HANDOFF_SDC_BROKEN)
	! grep -q reference_pin $(HANDOFF_SDC_BROKEN)
	! $(call handoff_session,base,lane) HANDOFF_OUT=$(HANDOFF_SDC_BROKEN) \
	    HANDOFF_SLACK=$(HANDOFF_LOGS)/base/sdc/prm_lane_func.slack \
	    HANDOFF_READ_BACK=$(HANDOFF_LOGS)/broken/prm_lane_func.read_back \
	    $(PNR) -threads $(HANDOFF_THREADS) -exit flow/handoff/sdc_check.tcl \
	    > $(HANDOFF_LOGS)/broken/prm_lane_func.check.log 2>&1
	grep -m 3 'slack differs' $(HANDOFF_LOGS)/broken/prm_lane_func.check.log
	grep '^port paths: .* compared' $(HANDOFF_LOGS)/broken/prm_lane_func.check.log

# copies of the layout's own files
# $(1) design, $(2) file in the hand-off, $(3) source
define handoff_copy_rules
HANDOFF_FILES_$(1) += $(HANDOFF)/$(1)/$(2)

$(HANDOFF_LOGS)/$(1)/$(2).inputs: FORCE
	$$(call handoff_present,$(3),$(1))
	$$(call stamp,$(3),copy)

$(HANDOFF)/$(1)/$(2): $(HANDOFF_LOGS)/$(1)/$(2).inputs
	mkdir -p $$(@D)
	cp $(3) $$@
endef

# The kit has one extraction rule set, which serves every corner, so each
# corner's SPEF of a level is the same extraction.
$(foreach design,$(HANDOFF_DESIGNS),\
  $(eval $(call handoff_copy_rules,$(design),gds/prm_lane.gds,$(HANDOFF_$(design)_lane)/final.gds))\
  $(eval $(call handoff_copy_rules,$(design),gds/prm_top.gds,$(HANDOFF_$(design)_top)/final.gds))\
  $(eval $(call handoff_copy_rules,$(design),lef/prm_lane.lef,$(HANDOFF_$(design)_lane)/prm_lane.lef))\
  $(eval $(call handoff_copy_rules,$(design),def/prm_lane.def,$(HANDOFF_$(design)_lane)/final.def))\
  $(eval $(call handoff_copy_rules,$(design),def/prm_top.def,$(HANDOFF_$(design)_top)/final.def))\
  $(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_copy_rules,$(design),lib/prm_lane_$(corner).lib,$(HANDOFF_$(design)_lane)/prm_lane_$(corner).lib))\
    $(foreach level,$(HANDOFF_LEVELS),\
      $(eval $(call handoff_copy_rules,$(design),spef/prm_$(level)_$(corner).spef,$(HANDOFF_$(design)_$(level))/final.spef)))))

# netlists without fill and tap cells
# $(1) design, $(2) level
define handoff_netlist_rules
HANDOFF_FILES_$(1) += $(HANDOFF)/$(1)/verilog/prm_$(2).v

$(HANDOFF_LOGS)/$(1)/verilog/prm_$(2).inputs: FORCE
	$$(call handoff_present,$(HANDOFF_$(1)_$(2))/final.odb,$(1))
	$$(call stamp,$(HANDOFF_$(1)_$(2))/final.odb flow/handoff/netlist.tcl flow/handoff/handoff.mk,$$(PNR))

$(HANDOFF)/$(1)/verilog/prm_$(2).v: $(HANDOFF_LOGS)/$(1)/verilog/prm_$(2).inputs
	$$(if $$(PNR),,$$(error PNR names no place-and-route command))
	mkdir -p $$(@D)
	HANDOFF_ODB=$(HANDOFF_$(1)_$(2))/final.odb HANDOFF_NETLIST=$$@ \
	    $$(PNR) -exit flow/handoff/netlist.tcl 2>&1 | tee $(HANDOFF_LOGS)/$(1)/verilog/prm_$(2).log
endef

$(foreach design,$(HANDOFF_DESIGNS),$(foreach level,$(HANDOFF_LEVELS),\
  $(eval $(call handoff_netlist_rules,$(design),$(level)))))

# the top's abstract and timing views, one corner a session
# The abstract is written in the slow corner's session.
# $(1) design, $(2) corner
define handoff_top_view_rules
HANDOFF_FILES_$(1) += $(HANDOFF)/$(1)/lib/prm_top_$(2).lib $(if $(filter SS,$(2)),$(HANDOFF)/$(1)/lef/prm_top.lef)

$(HANDOFF_LOGS)/$(1)/lib/prm_top_$(2).inputs: $(HANDOFF)/$(1)/sdc/prm_top_func.sdc FORCE
	$$(call handoff_present,$(HANDOFF_$(1)_top)/final.odb $(HANDOFF_$(1)_top)/final.spef \
	    $(call handoff_libs,$(1),top,$(2)),$(1))
	$$(call stamp,$(HANDOFF_$(1)_top)/final.odb $(HANDOFF_$(1)_top)/final.spef $(call handoff_libs,$(1),top,$(2)) \
	    $(HANDOFF)/$(1)/sdc/prm_top_func.sdc flow/handoff/views.tcl flow/handoff/handoff.mk,$$(PNR))

$(HANDOFF)/$(1)/lib/prm_top_$(2).lib $(if $(filter SS,$(2)),$(HANDOFF)/$(1)/lef/prm_top.lef) &: \
    $(HANDOFF_LOGS)/$(1)/lib/prm_top_$(2).inputs
	$$(if $$(PNR),,$$(error PNR names no place-and-route command))
	mkdir -p $(HANDOFF)/$(1)/lib $(HANDOFF)/$(1)/lef $(HANDOFF_LOGS)/$(1)/lib
	HANDOFF_VIEW_CORNER=$(2) HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_ODB=$(HANDOFF_$(1)_top)/final.odb \
	    HANDOFF_SPEF=$(HANDOFF_$(1)_top)/final.spef HANDOFF_VIEW_LIBS='$(strip $(call handoff_libs,$(1),top,$(2)))' \
	    HANDOFF_VIEW_SDC=$(HANDOFF)/$(1)/sdc/prm_top_func.sdc HANDOFF_VIEW_LOG=$(HANDOFF_LOGS)/$(1)/lib \
	    HANDOFF_LIB=$(HANDOFF)/$(1)/lib/prm_top_$(2).lib \
	    HANDOFF_LEF=$(if $(filter SS,$(2)),$(HANDOFF)/$(1)/lef/prm_top.lef) \
	    $$(PNR) -threads $(HANDOFF_THREADS) -exit flow/handoff/views.tcl 2>&1 \
	    | tee $(HANDOFF_LOGS)/$(1)/lib/prm_top_$(2).log
endef

$(foreach design,$(HANDOFF_DESIGNS),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_top_view_rules,$(design),$(corner)))))

# manifest
# $(1) design
define handoff_manifest_rules
$(HANDOFF)/$(1)/MANIFEST.txt: $(HANDOFF_FILES_$(1)) $(HANDOFF_SDC_$(1)) flow/handoff/manifest.py
	python3 flow/handoff/manifest.py --folder $(HANDOFF)/$(1) --lane $(HANDOFF_$(1)_lane) \
	    --top $(HANDOFF_$(1)_top) --corners $(HANDOFF_CORNERS) \
	    --expect $(patsubst $(HANDOFF)/$(1)/%,%,$(HANDOFF_FILES_$(1)) $(HANDOFF_SDC_$(1)))
endef

$(foreach design,$(HANDOFF_DESIGNS),$(eval $(call handoff_manifest_rules,$(design))))

.PHONY: handoff handoff-base handoff-eco handoff-metal handoff-fast

handoff: handoff-base handoff-eco handoff-metal handoff-fast
handoff-base: $(HANDOFF)/base/MANIFEST.txt
handoff-eco: $(HANDOFF)/eco/MANIFEST.txt
handoff-metal: $(HANDOFF)/metal/MANIFEST.txt
handoff-fast: $(HANDOFF)/fast/MANIFEST.txt
