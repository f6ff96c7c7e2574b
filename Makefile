SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec
.DELETE_ON_ERROR:

include flow/kit.mk
include flow/kit_update.mk
include tools/tools.mk

# speed grade
# GRADE=fast selects the 1.20 GHz grade, which the targets fast-NAME make.
GRADE ?= base
ifeq ($(GRADE),fast)
include flow/fast/grade.mk
endif

.PHONY: all synth-lane synth-top eq-lane eq-lane-placed eq-top ci ci-model ci-function ci-lane ci-early ci-gates ci-commit ci-fast FORCE
.PHONY: signoff signoff-lane signoff-top signoff-lane-eco signoff-top-eco signoff-top-metal signoff-checks

all: synth-lane synth-top eq-lane eq-top

# A stamp holds the sha256 sums of a stage's inputs and is rewritten only when
# they change, so a stage reruns on new content and never on a new date alone.
# $(1) files, $(2) further words that the stage depends on
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis libraries
# Slow corner only, every Vt, SRAM views last.
SYNTH_LIBS = $(KIT_LIBS_SS)
SYNTH_MACRO_LIBS = $(KIT_SRAM_LIBS)

# cells that synthesis must not use
# Every flop needs a scan twin for the later swap (DFFHQN to SDFH), so the
# Q-output DFFHQx4 and the negative-edge flops are barred. Latches and scan
# flops are never inferred. The kit's own bar on the xp and x1p sizes is kept.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DHL* DLL* SDF*

# clock gating
# Enabled register banks of 16 bits or more get this gate in place of their
# hold multiplexers. It saves about a quarter of the lane's cells.
SYNTH_CLOCK_GATE = ICGx1_ASAP7_75t_R
# effort, goal and the extra late derate of synthesis alone, which leaves
# the layout some margin on register paths
SYNTH_EFFORT ?= medium
SYNTH_GOAL ?= balanced
SYNTH_DERATE ?= 0.05

LANE_CELL_DONT_USE ?= $(SYNTH_DONT_USE)
LANE_DONT_USE = $(LANE_CELL_DONT_USE) DFFASRHQNx1_*
TOP_DONT_USE = $(SYNTH_DONT_USE)

SLVT_LIMIT = 28

# RTL files of a level, in the order of its design description
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# lane synthesis
LANE_RTL := $(call design_files,designs/prm_lane.json)
LANE_SDC ?= constraints/prm_lane_func.sdc
LANE_SYNTH ?= build/synth

synth-lane: $(LANE_SYNTH)/prm_lane.v

LANE_SYNTH_INPUTS = designs/prm_lane.json $(LANE_RTL) $(LANE_SDC) $(SYNTH_LIBS) $(SYNTH_MACRO_LIBS) \
                    $(SYNTH_TOOL_FILES) flow/kit.mk scripts/vt_share.tcl
LANE_SYNTH_WORDS = $(SYNTH_TOOL_VERSION) $(LANE_DONT_USE) $(SYNTH_CLOCK_GATE) $(SLVT_LIMIT) $(SYNTH_EFFORT) $(SYNTH_GOAL) $(SYNTH_DERATE)

$(LANE_SYNTH)/prm_lane.inputs: FORCE
	$(call stamp,$(LANE_SYNTH_INPUTS),$(LANE_SYNTH_WORDS))

$(LANE_SYNTH)/prm_lane.v: $(LANE_SYNTH)/prm_lane.inputs
	$(call synthesize,prm_lane,$(LANE_SYNTH),$(LANE_SDC),$(LANE_RTL),,lane_rst_n,$(LANE_DONT_USE))
	$(TCLSH) scripts/vt_share.tcl $@ -slvt_limit $(SLVT_LIMIT) | tee $(LANE_SYNTH)/prm_lane.vt.txt

# lane equivalence
LANE_EQ = $(LANE_SYNTH)/eq

eq-lane: $(LANE_EQ)/passed

$(LANE_EQ)/inputs: $(LANE_SYNTH)/prm_lane.v FORCE
	$(call stamp,$(LANE_SYNTH)/prm_lane.v $(LANE_RTL) $(EQUIV_TOOL_FILES),$(EQUIV_TOOL_VERSION))

$(LANE_EQ)/passed: $(LANE_EQ)/inputs
	rm -f $@
	$(call check_equivalence,prm_lane,$(LANE_SYNTH)/prm_lane.v,$(LANE_SYNTH)/stages,$(LANE_EQ),$(LANE_RTL),core_clk,)
	touch $@

# top synthesis, with the hardened lanes as black boxes
TOP_RTL := $(call design_files,designs/prm_top.json)
TOP_SDC ?= constraints/prm_top_func.sdc
TOP_SYNTH ?= build/synth_top
TOP_ASYNC_SCOPE = u_*_reset_sync.*

synth-top: $(TOP_SYNTH)/prm_top.v

TOP_SYNTH_INPUTS = designs/prm_top.json $(TOP_RTL) $(TOP_SDC) $(SYNTH_LIBS) $(SYNTH_MACRO_LIBS) \
                   $(SYNTH_TOOL_FILES) flow/kit.mk scripts/vt_share.tcl
TOP_SYNTH_WORDS = $(SYNTH_TOOL_VERSION) $(TOP_DONT_USE) $(SYNTH_CLOCK_GATE) $(SLVT_LIMIT) $(TOP_ASYNC_SCOPE) $(SYNTH_EFFORT) $(SYNTH_GOAL) $(SYNTH_DERATE)

$(TOP_SYNTH)/prm_top.inputs: FORCE
	$(call stamp,$(TOP_SYNTH_INPUTS),$(TOP_SYNTH_WORDS))

$(TOP_SYNTH)/prm_top.v: $(TOP_SYNTH)/prm_top.inputs
	$(call synthesize,prm_top,$(TOP_SYNTH),$(TOP_SDC),$(TOP_RTL),prm_lane,core_rst_n apb_rst_n,$(TOP_DONT_USE))
	$(TCLSH) scripts/vt_share.tcl $@ -slvt_limit $(SLVT_LIMIT) -async_scope '$(TOP_ASYNC_SCOPE)' \
	    | tee $(TOP_SYNTH)/prm_top.vt.txt

# top equivalence, lanes compared at their pins
TOP_EQ = $(TOP_SYNTH)/eq

eq-top: $(TOP_EQ)/passed

$(TOP_EQ)/inputs: $(TOP_SYNTH)/prm_top.v FORCE
	$(call stamp,$(TOP_SYNTH)/prm_top.v $(TOP_RTL) $(EQUIV_TOOL_FILES),$(EQUIV_TOOL_VERSION))

$(TOP_EQ)/passed: $(TOP_EQ)/inputs
	rm -f $@
	$(call check_equivalence,prm_top,$(TOP_SYNTH)/prm_top.v,$(TOP_SYNTH)/stages,$(TOP_EQ),$(TOP_RTL),core_clk apb_clk,prm_lane)
	touch $@

# layout
include flow/lane/lane.mk
include flow/top/top.mk
include flow/update/update.mk
include flow/metal/metal.mk

# placed lane equivalence
# The last netlist of the CI flow, with its scan flops, port buffers and
# repairs, against the RTL at scan_en = 0.
LANE_PLACED_EQ = $(LANE_PD)/eq

eq-lane-placed: $(LANE_PLACED_EQ)/passed

$(LANE_PD)/place.v: $(LANE_PD)/place.odb scripts/scan_shift.tcl
	SCAN_DB=$< SCAN_NETLIST=$@ $(PNR) -exit scripts/scan_shift.tcl 2>&1 | tee $(LANE_PD)/place_netlist.log
	test -s $@

$(LANE_PLACED_EQ)/inputs: $(LANE_PD)/place.v FORCE
	$(call stamp,$(LANE_PD)/place.v $(LANE_SYNTH)/prm_lane.v $(LANE_RTL) $(EQUIV_TOOL_FILES),$(EQUIV_TOOL_VERSION))

$(LANE_PLACED_EQ)/passed: $(LANE_PLACED_EQ)/inputs
	rm -f $@
	$(call check_equivalence,prm_lane,$(LANE_PD)/place.v,$(LANE_SYNTH)/stages,$(LANE_PLACED_EQ),$(LANE_RTL),core_clk,)
	touch $@

# own checks: scan shift and four-state reset
include tools/sim.mk
include flow/checks.mk
include tests/tests.mk

# hand-off views
include flow/handoff/handoff.mk

# continuous integration
# The model's self-test and its cases, the testbench at both levels, the
# lane through placement with its floorplan check and equivalence, and the
# early sign-off of each level's constraints.
SIGNOFF = signoff
CI_OUT = build/ci
CI_CHECKS = lock,design,bench,coverage,mutants

ci: ci-model ci-function ci-lane ci-early ci-gates ci-commit ci-fast

ci-model:
	python3 model/test_model.py
	rm -rf $(CI_OUT)/cases
	python3 model/gen_cases.py --out $(CI_OUT)/cases > /dev/null
	diff -r -q tests/cases $(CI_OUT)/cases --exclude README.rst

ci-function:
	$(SIGNOFF) run signoff/prm_top.toml --only $(CI_CHECKS) --out $(CI_OUT)/top_function
	$(SIGNOFF) run signoff/prm_lane.toml --only $(CI_CHECKS) --out $(CI_OUT)/lane_function

ci-lane: eq-lane eq-lane-placed lane-check lane-check-fails

# clock-gate enables, and their check seen to fail on held-open gates
ci-gates: test-gate-enables test-gate-enables-fails

# a commit against first beats that wait at the input, and the test seen to
# fail on a distributor that takes the live set
ci-commit: test-commit-hold test-commit-hold-fails

ci-early: lane-place synth-top
	$(SIGNOFF) run signoff/prm_lane.toml --early $(LANE_PD)/place.def --out $(CI_OUT)/lane_early
	$(SIGNOFF) run signoff/prm_top.toml --early $(TOP_SYNTH)/prm_top.v --out $(CI_OUT)/top_early

# the 1.20 GHz grade's lane through placement with its floorplan check, and
# the early sign-off of both levels of the grade
ci-fast: kit-update
	$(MAKE) GRADE=fast lane-place lane-check synth-top
	$(SIGNOFF) run signoff/prm_lane.fast.toml --early build/fast/lane/place.def --out $(CI_OUT)/lane_fast_early
	$(SIGNOFF) run signoff/prm_top.fast.toml --early build/fast/synth_top/prm_top.v --out $(CI_OUT)/top_fast_early

# sign-off
# Both levels from the RTL to GDS, the sign-off command on each, lane first,
# then the project's own checks. -k lets every check run and report.
signoff:
	$(MAKE) -k signoff-lane signoff-top signoff-lane-eco signoff-top-eco signoff-top-metal signoff-checks \
	    signoff-lane-fast signoff-top-fast signoff-checks-fast

SIGNOFF_RECORD ?= --record

signoff-lane: lane lane-check
	$(SIGNOFF) run signoff/prm_lane.toml $(SIGNOFF_RECORD)

signoff-top: top-gds top-check
	$(SIGNOFF) run signoff/prm_top.toml $(SIGNOFF_RECORD)

# the kit-update ECO of both levels, on the frozen databases above
signoff-lane-eco: eco-lane
	$(SIGNOFF) run signoff/prm_lane.toml -D variant=eco $(SIGNOFF_RECORD)

signoff-top-eco: eco-top
	$(SIGNOFF) run signoff/prm_top.toml -D variant=eco $(SIGNOFF_RECORD)

# metal revision 1 of the top, on the routed base top and the base lanes
signoff-top-metal: metal-copy metal-synth metal-gds metal-image
	$(SIGNOFF) run signoff/prm_top.toml -D variant=metal $(SIGNOFF_RECORD)

signoff-checks: check-scan-lane check-scan-top check-reset-x check-util-lane check-read-latency check-flat check-vt-final \
                check-flat-eco check-vt-final-eco check-scan-lane-eco check-scan-top-eco check-reset-x-eco \
                check-kit-update check-eco-withdrawn check-eco-macros check-eco-util-lane report-scan-enable \
                check-scan-top-metal check-reset-x-metal check-flat-metal check-vt-final-metal report-clock-arrival \
                test-gate-enables test-gate-enables-fails test-commit-hold test-commit-hold-fails report-power

# the 1.20 GHz grade, built in a make of its own on the updated kit
.PHONY: signoff-lane-fast signoff-top-fast signoff-checks-fast

signoff-lane-fast: kit-update
	$(MAKE) GRADE=fast lane lane-check
	$(SIGNOFF) run signoff/prm_lane.fast.toml $(SIGNOFF_RECORD)

signoff-top-fast: kit-update
	$(MAKE) GRADE=fast top-gds top-check
	$(SIGNOFF) run signoff/prm_top.fast.toml $(SIGNOFF_RECORD)

signoff-checks-fast: kit-update
	$(MAKE) -k GRADE=fast check-scan-lane check-scan-top check-reset-x check-util-lane check-flat check-vt-final \
	    check-withdrawn-fast report-scan-enable report-hold-buffers report-power

fast-%: kit-update
	$(MAKE) GRADE=fast $*

FORCE:
