ifeq ($(strip $(FLOW_HOME)),)
$(error FLOW_HOME is not set, so the ASAP7 kit cannot be found)
endif

KIT_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR = $(KIT_DIR)/lib/NLDM
KIT_LEF_DIR = $(KIT_DIR)/lef
KIT_GDS_DIR = $(KIT_DIR)/gds

KIT_CORNERS = SS TT FF
KIT_VTS = LVT RVT SLVT

# cell name suffix and view tag of each Vt
kit_vt_suffix = $(patsubst %VT,%,$(1))

# standard cells of one corner and Vt
kit_libs = $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(2)_$(1)_nldm_211120.lib.gz \
           $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(2)_$(1)_nldm_220122.lib.gz \
           $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(2)_$(1)_nldm_211120.lib.gz \
           $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(2)_$(1)_nldm_211120.lib.gz \
           $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(2)_$(1)_nldm_220123.lib

$(foreach corner,$(KIT_CORNERS),$(foreach vt,$(KIT_VTS),\
  $(eval KIT_LIBS_$(corner)_$(vt) = $(call kit_libs,$(corner),$(vt)))))
$(foreach corner,$(KIT_CORNERS),\
  $(eval KIT_LIBS_$(corner) = $(foreach vt,$(KIT_VTS),$(KIT_LIBS_$(corner)_$(vt)))))

KIT_TECH_LEF = $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
KIT_CELL_LEFS = $(foreach vt,$(KIT_VTS),$(KIT_LEF_DIR)/asap7sc7p5t_28_$(call kit_vt_suffix,$(vt))_1x_220121a.lef)
KIT_CELL_GDS = $(foreach vt,$(KIT_VTS),$(KIT_GDS_DIR)/asap7sc7p5t_28_$(call kit_vt_suffix,$(vt))_220121a.gds)

# SRAM macros
# The kit gives them one typical view, which serves every corner.
KIT_SRAMS = fakeram7_128x64 fakeram_256x64
KIT_SRAM_LIBS = $(foreach ram,$(KIT_SRAMS),$(KIT_LIB_DIR)/$(ram).lib)
KIT_SRAM_LEFS = $(foreach ram,$(KIT_SRAMS),$(KIT_LEF_DIR)/$(ram).lef)
