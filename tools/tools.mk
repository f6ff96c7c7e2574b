GATESYN = gatesyn
EQCHECK = eqcheck
PNR = laypnr -no_splash
TCLSH = tclsh
TOOL_THREADS = 4

SYNTH_TOOL_VERSION := $(shell $(GATESYN) --version 2>&1 | head -1)
EQUIV_TOOL_VERSION := $(shell $(EQCHECK) --version 2>&1 | head -1)
SYNTH_TOOL_FILES = tools/tools.mk tools/synth.tcl
EQUIV_TOOL_FILES = tools/tools.mk tools/equivalence.tcl tools/eqcheck_job.yaml

# synthesis
# $(1) top, $(2) folder, $(3) constraints, $(4) sources, $(5) black boxes,
# $(6) reset inputs, $(7) cells not to use
define synthesize
	mkdir -p $(2)
	$(GATESYN) tools/synth.tcl top $(1) out $(2) sdc $(3) threads $(TOOL_THREADS) \
	    libs "$(SYNTH_LIBS)" macros "$(SYNTH_MACRO_LIBS)" dont_use "$(7)" \
	    clock_gate "$(SYNTH_CLOCK_GATE)" effort $(SYNTH_EFFORT) goal $(SYNTH_GOAL) derate $(SYNTH_DERATE) \
	    blackbox "$(5)" resets "$(6)" rtl "$(4)" 2>&1 | tee $(2)/$(1).log
endef

# equivalence of a netlist with its RTL, functional mode
# $(1) top, $(2) netlist, $(3) synthesis stages, $(4) folder, $(5) sources,
# $(6) clocks, $(7) black boxes
define check_equivalence
	mkdir -p $(4)
	$(TCLSH) tools/equivalence.tcl gatesyn $(GATESYN) eqcheck $(EQCHECK) \
	    top $(1) netlist $(2) stages $(3) out $(4) \
	    libs "$(SYNTH_LIBS)" macros "$(SYNTH_MACRO_LIBS)" clocks "$(6)" blackbox "$(7)" \
	    constants "scan_en 0" remove scan_out threads $(TOOL_THREADS) rtl "$(5)" \
	    2>&1 | tee $(4)/$(1).log
endef
