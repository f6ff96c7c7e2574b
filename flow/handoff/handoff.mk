HANDOFF = build/handoff
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_THREADS = 4
HANDOFF_CORNERS = $(KIT_CORNERS)
HANDOFF_MODES = func shift
HANDOFF_LEVELS = lane top
HANDOFF_DESIGNS = base eco

# databases of each design
HANDOFF_base_lane = build/lane
HANDOFF_base_top = build/top
HANDOFF_base_hint = make lane top-gds builds it
HANDOFF_eco_lane ?= build/eco/lane
HANDOFF_eco_top ?= build/eco/top
HANDOFF_eco_hint = the kit-update ECO builds it

# libraries of each design and corner
# The ECO reads the updated kit where its make include defines it.
$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval HANDOFF_base_libs_$(corner) = $(KIT_LIBS_$(corner)))\
  $(eval HANDOFF_eco_libs_$(corner) ?= $(or $(KIT_UPDATE_LIBS_$(corner)),$(KIT_LIBS_$(corner)))))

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
	$$(call stamp,$$(call handoff_session_files,$(1),$(2)) constraints/prm_$(2)_$(3).sdc /opt/signoff/sdc.tcl \
	    $(handoff_scripts) flow/handoff/sdc.tcl flow/handoff/sdc_check.tcl,$$(handoff_stamp_words))

$(HANDOFF)/$(1)/sdc/prm_$(2)_$(3).sdc: $(HANDOFF_LOGS)/$(1)/sdc/prm_$(2)_$(3).inputs
	$$(if $$(PNR),,$$(error PNR names no place-and-route command))
	mkdir -p $$(@D)
	$$(call handoff_session,$(1),$(2)) HANDOFF_SDC=constraints/prm_$(2)_$(3).sdc HANDOFF_OUT=$$@ \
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
