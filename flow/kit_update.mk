KIT_UPDATE = build/kit_update

# the installed kit, which the update starts from
$(foreach corner,$(KIT_CORNERS),$(eval KIT_SOURCE_LIBS_$(corner) := $(KIT_LIBS_$(corner))))
KIT_SOURCE_CELL_LEFS := $(KIT_CELL_LEFS)

# the update
# Cells withdrawn in every Vt, and wire capacitance per unit length by layer.
# Resistance and M8, M9 stay as installed. The layerless wire estimates
# (set_wire_rc) take the M1-M4 factor, so placement never reads lighter wires
# than extraction does.
KIT_UPDATE_WITHDRAWN = FAx1 HAxp5 MAJIxp5 MAJx2 MAJx3 INVxp33
KIT_UPDATE_SCALE = M1=1.10 M2=1.10 M3=1.10 M4=1.10 M5=1.06 M6=1.06 M7=1.06 wire=1.10

# kit files that change
# Sign-off reads the SRAM Vt's cell LEF with the others, so it is derived
# too. SRAM views, the technology LEF and the cell GDS stay as installed.
KIT_SRAM_VT_LEF = $(KIT_LEF_DIR)/asap7sc7p5t_28_SRAM_1x_220121a.lef
KIT_UPDATE_SOURCE_LEFS = $(KIT_SOURCE_CELL_LEFS) $(KIT_SRAM_VT_LEF)
KIT_UPDATE_SOURCE_RC = $(KIT_DIR)/setRC.tcl
KIT_UPDATE_SOURCE_RCX = $(KIT_DIR)/rcx_patterns.rules

# derived files
kit_update_path = $(addprefix $(KIT_UPDATE)/$(1)/,$(notdir $(2)))

$(foreach corner,$(KIT_CORNERS),$(foreach vt,$(KIT_VTS),\
  $(eval KIT_UPDATE_LIBS_$(corner)_$(vt) = $(call kit_update_path,lib,$(KIT_LIBS_$(corner)_$(vt))))))
$(foreach corner,$(KIT_CORNERS),\
  $(eval KIT_UPDATE_LIBS_$(corner) = $(call kit_update_path,lib,$(KIT_LIBS_$(corner)))))

KIT_UPDATE_CELL_LEFS = $(call kit_update_path,lef,$(KIT_SOURCE_CELL_LEFS))
KIT_UPDATE_SRAM_VT_LEF = $(call kit_update_path,lef,$(KIT_SRAM_VT_LEF))
KIT_UPDATE_RC = $(KIT_UPDATE)/$(notdir $(KIT_UPDATE_SOURCE_RC))
KIT_UPDATE_RCX = $(KIT_UPDATE)/$(notdir $(KIT_UPDATE_SOURCE_RCX))
KIT_UPDATE_FILES = $(foreach corner,$(KIT_CORNERS),$(KIT_UPDATE_LIBS_$(corner))) \
                   $(KIT_UPDATE_CELL_LEFS) $(KIT_UPDATE_SRAM_VT_LEF) $(KIT_UPDATE_RC) $(KIT_UPDATE_RCX)

KIT_UPDATE_SOURCES = $(foreach corner,$(KIT_CORNERS),$(KIT_SOURCE_LIBS_$(corner))) $(KIT_UPDATE_SOURCE_LEFS) \
                     $(KIT_TECH_LEF) $(KIT_UPDATE_SOURCE_RC) $(KIT_UPDATE_SOURCE_RCX)
KIT_UPDATE_ARGUMENTS = --withdrawn $(KIT_UPDATE_WITHDRAWN) --scale $(KIT_UPDATE_SCALE) \
                       $(foreach corner,$(KIT_CORNERS),--corner $(corner) $(KIT_SOURCE_LIBS_$(corner))) \
                       --lefs $(KIT_UPDATE_SOURCE_LEFS) --tech-lef $(KIT_TECH_LEF) \
                       --rc $(KIT_UPDATE_SOURCE_RC) --rcx $(KIT_UPDATE_SOURCE_RCX)

.PHONY: kit-update check-kit-update check-kit-update-fails

kit-update: $(KIT_UPDATE_FILES)

$(KIT_UPDATE)/inputs: FORCE
	$(call stamp,$(KIT_UPDATE_SOURCES) scripts/derive_kit.py scripts/kit_update.py flow/kit_update.mk,$(KIT_UPDATE_ARGUMENTS))

$(KIT_UPDATE_FILES) $(KIT_UPDATE)/removed.txt &: $(KIT_UPDATE)/inputs
	python3 scripts/derive_kit.py --out $(KIT_UPDATE) $(KIT_UPDATE_ARGUMENTS) | tee $(KIT_UPDATE)/derive.log

# own check of the derived kit
KIT_UPDATE_CHECK_ARGUMENTS = --withdrawn $(KIT_UPDATE_WITHDRAWN) --scale $(KIT_UPDATE_SCALE) --tech-lef $(KIT_TECH_LEF)
kit_update_pairs = $(join $(addsuffix =,$(1)),$(2))

check-kit-update: $(KIT_UPDATE)/check.passed

$(KIT_UPDATE)/check.passed: $(KIT_UPDATE_FILES) scripts/check_kit_update.py scripts/kit_update.py
	rm -f $@
	python3 scripts/check_kit_update.py $(KIT_UPDATE_CHECK_ARGUMENTS) \
	    --libs $(call kit_update_pairs,$(foreach corner,$(KIT_CORNERS),$(KIT_SOURCE_LIBS_$(corner))),$(foreach corner,$(KIT_CORNERS),$(KIT_UPDATE_LIBS_$(corner)))) \
	    --lefs $(call kit_update_pairs,$(KIT_UPDATE_SOURCE_LEFS),$(KIT_UPDATE_CELL_LEFS) $(KIT_UPDATE_SRAM_VT_LEF)) \
	    --rc $(KIT_UPDATE_SOURCE_RC)=$(KIT_UPDATE_RC) --rcx $(KIT_UPDATE_SOURCE_RCX)=$(KIT_UPDATE_RCX) \
	    | tee $(KIT_UPDATE)/check.log
	touch $@

# The bad copies keep FAx1 in one slow Liberty and scale M3 by 1.05 in the
# extraction rules. Each must fail with its own message.
KIT_UPDATE_BAD = build/kit_update_bad
KIT_UPDATE_BAD_LIB = $(firstword $(filter %SIMPLE_RVT_SS_nldm_211120.lib.gz,$(KIT_SOURCE_LIBS_SS)))

check-kit-update-fails: $(KIT_UPDATE_FILES)
	rm -rf $(KIT_UPDATE_BAD)
	mkdir -p $(KIT_UPDATE_BAD)
	cp $(KIT_UPDATE_BAD_LIB) $(KIT_UPDATE_BAD)/cell_left.lib.gz
	! python3 scripts/check_kit_update.py $(KIT_UPDATE_CHECK_ARGUMENTS) \
	    --libs $(KIT_UPDATE_BAD_LIB)=$(KIT_UPDATE_BAD)/cell_left.lib.gz > $(KIT_UPDATE_BAD)/cell_left.log 2>&1
	grep -q 'withdrawn cell FAx1_ASAP7_75t_R is still in' $(KIT_UPDATE_BAD)/cell_left.log
	awk '/^Metal /{m3 = $$2 == 3 && $$3 != "RESOVER"} m3 && NF == 4 && $$1 ~ /^[0-9.]+$$/ {$$2 *= 1.05 / 1.10; $$3 *= 1.05 / 1.10} {print}' \
	    $(KIT_UPDATE_RCX) > $(KIT_UPDATE_BAD)/layer_scaled.rules
	! python3 scripts/check_kit_update.py $(KIT_UPDATE_CHECK_ARGUMENTS) \
	    --rcx $(KIT_UPDATE_SOURCE_RCX)=$(KIT_UPDATE_BAD)/layer_scaled.rules > $(KIT_UPDATE_BAD)/layer_scaled.log 2>&1
	grep -q 'M3 capacitance ratio 1.05' $(KIT_UPDATE_BAD)/layer_scaled.log
	@echo 'check-kit-update-fails: both bad copies were refused'
