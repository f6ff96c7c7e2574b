CHECKS ?= build/checks
CHECK_LANE_DB ?= build/lane/final.odb
CHECK_TOP_DB ?= build/top/final.odb
CHECK_LANE_CHAINS = 8
# 48 chains pass through the six lanes and 4 belong to the top
CHECK_TOP_CHAINS = 52

CHECK_CELLS = $(sort $(wildcard $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_*.v)) $(KIT_DIR)/verilog/stdcell/empty.v
CHECK_SRAM_MODELS = $(sort $(wildcard tb/models/*.v))

.PHONY: check-scan-lane check-scan-top check-scan-fails check-reset-x check-reset-x-fails

# netlists of the placed or routed databases
$(CHECKS)/lane/prm_lane.v: $(CHECK_LANE_DB) scripts/scan_shift.tcl
	mkdir -p $(@D)
	SCAN_DB=$< SCAN_NETLIST=$@ $(PNR) -exit scripts/scan_shift.tcl 2>&1 | tee $(@D)/netlist.log
	test -s $@

$(CHECKS)/top/prm_top.v: $(CHECK_TOP_DB) scripts/scan_shift.tcl
	mkdir -p $(@D)
	SCAN_DB=$< SCAN_NETLIST=$@ $(PNR) -exit scripts/scan_shift.tcl 2>&1 | tee $(@D)/netlist.log
	test -s $@

# testbench inputs of one netlist
# $(1) folder, $(2) netlists, $(3) top, $(4) chains, $(5) clocks
define scan_prepare
	python3 scripts/scan_shift.py $(addprefix --netlist ,$(2)) --top $(3) --chains $(4) \
	    $(addprefix --clock ,$(5)) --hold-high 'rst_n$$' --unscanned '^DFFASRHQN' \
	    --cells $(CHECK_CELLS) --models $(CHECK_SRAM_MODELS) \
	    --testbench tests/scan/scan_shift_tb.sv --out $(1)
endef

# shift through every chain
# $(1) folder
define scan_shift
	$(call simulate_netlist,$(1)/scan_shift.f,scan_shift_tb) 2>&1 | tee $(1)/scan_shift.log
	grep -q '^scan: PASS' $(1)/scan_shift.log
endef

$(CHECKS)/lane/scan/scan_shift.f $(CHECKS)/lane/scan/netlist.f &: $(CHECKS)/lane/prm_lane.v \
    scripts/scan_shift.py tests/scan/scan_shift_tb.sv
	$(call scan_prepare,$(CHECKS)/lane/scan,$<,prm_lane,$(CHECK_LANE_CHAINS),core_clk)

check-scan-lane: $(CHECKS)/lane/scan/scan_shift.f
	$(call scan_shift,$(CHECKS)/lane/scan)

# The top runs flat with the lane's netlist, so its test covers the lane
# chains through the top's pins as well.
$(CHECKS)/top/scan/scan_shift.f: $(CHECKS)/top/prm_top.v $(CHECKS)/lane/prm_lane.v \
    scripts/scan_shift.py tests/scan/scan_shift_tb.sv
	$(call scan_prepare,$(CHECKS)/top/scan,$(CHECKS)/top/prm_top.v $(CHECKS)/lane/prm_lane.v,prm_top,$(CHECK_TOP_CHAINS),core_clk apb_clk)

check-scan-top: $(CHECKS)/top/scan/scan_shift.f
	$(call scan_shift,$(CHECKS)/top/scan)

# The test must refuse a lane whose first scan flop takes a constant, and one
# in which a flop takes the scan input of its predecessor, so that the
# predecessor drops out of its chain.
# $(1) folder, $(2) message
define scan_must_fail
	$(call scan_prepare,$(1),$(1)/prm_lane.v,prm_lane,$(CHECK_LANE_CHAINS),core_clk)
	! $(call simulate_netlist,$(1)/scan_shift.f,scan_shift_tb) > $(1)/scan_shift.log 2>&1
	grep '$(2)' $(1)/scan_shift.log
endef

check-scan-fails: $(CHECKS)/lane/prm_lane.v
	mkdir -p $(CHECKS)/lane_cut $(CHECKS)/lane_skip
	sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" $< > $(CHECKS)/lane_cut/prm_lane.v
	$(call scan_must_fail,$(CHECKS)/lane_cut,never returned its pattern)
	gawk 'BEGIN { RS = ";" } \
	    FNR == NR && /^\s*SDF/ && match($$0, /\.QN\(([^)]*)\)/, qn) && match($$0, /\.SI\(([^)]*)\)/, si) \
	        { scan_input[qn[1]] = si[1] } \
	    FNR == NR { next } \
	    !done && /^\s*SDF/ && match($$0, /\.SI\(([^)]*)\)/, si) && si[1] in scan_input \
	        { sub(/\.SI\([^)]*\)/, ".SI(" scan_input[si[1]] ")"); done = 1 } \
	    { printf "%s%s", $$0, RT }' $< $< > $(CHECKS)/lane_skip/prm_lane.v
	$(call scan_must_fail,$(CHECKS)/lane_skip,the chains hold)

# the kit-update ECO's routed netlists, the same way
CHECK_ECO_LANE_DB ?= build/eco/lane/final.odb
CHECK_ECO_TOP_DB ?= build/eco/top/final.odb

.PHONY: check-scan-lane-eco check-scan-top-eco check-reset-x-eco

$(CHECKS)/eco/lane/prm_lane.v: $(CHECK_ECO_LANE_DB) scripts/scan_shift.tcl
	mkdir -p $(@D)
	SCAN_DB=$< SCAN_NETLIST=$@ $(PNR) -exit scripts/scan_shift.tcl 2>&1 | tee $(@D)/netlist.log
	test -s $@

$(CHECKS)/eco/top/prm_top.v: $(CHECK_ECO_TOP_DB) scripts/scan_shift.tcl
	mkdir -p $(@D)
	SCAN_DB=$< SCAN_NETLIST=$@ $(PNR) -exit scripts/scan_shift.tcl 2>&1 | tee $(@D)/netlist.log
	test -s $@

$(CHECKS)/eco/lane/scan/scan_shift.f $(CHECKS)/eco/lane/scan/netlist.f &: $(CHECKS)/eco/lane/prm_lane.v \
    scripts/scan_shift.py tests/scan/scan_shift_tb.sv
	$(call scan_prepare,$(CHECKS)/eco/lane/scan,$<,prm_lane,$(CHECK_LANE_CHAINS),core_clk)

check-scan-lane-eco: $(CHECKS)/eco/lane/scan/scan_shift.f
	$(call scan_shift,$(CHECKS)/eco/lane/scan)

$(CHECKS)/eco/top/scan/scan_shift.f: $(CHECKS)/eco/top/prm_top.v $(CHECKS)/eco/lane/prm_lane.v \
    scripts/scan_shift.py tests/scan/scan_shift_tb.sv
	$(call scan_prepare,$(CHECKS)/eco/top/scan,$(CHECKS)/eco/top/prm_top.v $(CHECKS)/eco/lane/prm_lane.v,prm_top,$(CHECK_TOP_CHAINS),core_clk apb_clk)

check-scan-top-eco: $(CHECKS)/eco/top/scan/scan_shift.f
	$(call scan_shift,$(CHECKS)/eco/top/scan)

# no unknown control output after the minimum resets, RTL top and lane netlist
CHECK_RESET_BENCH = scripts/four_state_reset.sv

check-reset-x: $(CHECKS)/lane/scan/netlist.f
	mkdir -p $(CHECKS)/reset
	printf '%s\n' $(abspath $(CHECK_CELLS) $(CHECK_SRAM_MODELS) $(TOP_RTL) $(CHECK_RESET_BENCH)) \
	    > $(CHECKS)/reset/rtl.f
	$(call simulate,$(CHECKS)/reset/rtl.f,four_state_reset_top) 2>&1 | tee $(CHECKS)/reset/rtl.log
	grep -q '^reset: PASS' $(CHECKS)/reset/rtl.log
	{ cat $<; echo $(abspath $(CHECK_RESET_BENCH)); } > $(CHECKS)/reset/lane.f
	$(call simulate_netlist,$(CHECKS)/reset/lane.f,four_state_reset_lane) 2>&1 | tee $(CHECKS)/reset/lane.log
	grep -q '^reset: PASS' $(CHECKS)/reset/lane.log

# the ECO lane's netlist after the minimum resets
check-reset-x-eco: $(CHECKS)/eco/lane/scan/netlist.f
	mkdir -p $(CHECKS)/eco/reset
	{ cat $<; echo $(abspath $(CHECK_RESET_BENCH)); } > $(CHECKS)/eco/reset/lane.f
	$(call simulate_netlist,$(CHECKS)/eco/reset/lane.f,four_state_reset_lane) 2>&1 | tee $(CHECKS)/eco/reset/lane.log
	grep -q '^reset: PASS' $(CHECKS)/eco/reset/lane.log

# The check must refuse an RTL copy in which the loaded flag of the
# configuration crossing has no reset, which leaves s_axis_tready unknown.
CHECK_RESET_FAILS = $(CHECKS)/reset_fails

check-reset-x-fails:
	rm -rf $(CHECK_RESET_FAILS)
	mkdir -p $(CHECK_RESET_FAILS)/rtl
	cp $(TOP_RTL) $(CHECK_RESET_FAILS)/rtl/
	sed -i "/cfg_loaded <= 1'b0;/d" $(CHECK_RESET_FAILS)/rtl/prm_cfg_cdc.sv
	printf '%s\n' $(abspath $(CHECK_CELLS) $(CHECK_SRAM_MODELS) \
	    $(addprefix $(CHECK_RESET_FAILS)/rtl/,$(notdir $(TOP_RTL))) $(CHECK_RESET_BENCH)) \
	    > $(CHECK_RESET_FAILS)/rtl.f
	! $(call simulate,$(CHECK_RESET_FAILS)/rtl.f,four_state_reset_top) > $(CHECK_RESET_FAILS)/rtl.log 2>&1
	grep 'reset: s_axis_tready is x' $(CHECK_RESET_FAILS)/rtl.log

# utilization of the routed lane
.PHONY: check-util-lane check-util-fails

check-util-lane: $(CHECK_LANE_DB) scripts/utilization.tcl
	UTIL_DB=$< UTIL_TARGET=52 UTIL_WINDOW=1 $(PNR) -exit scripts/utilization.tcl

# The check must refuse the same lane held to a target it misses.
check-util-fails: $(CHECK_LANE_DB) scripts/utilization.tcl
	! UTIL_DB=$< UTIL_TARGET=60 UTIL_WINDOW=1 $(PNR) -exit scripts/utilization.tcl

# flat timing of the top with the six routed lanes, from the netlists and
# parasitics that the sign-off runs of both levels write, against the top's
# stand-alone constraints of the hand-off, for the frozen design and the ECO
FLAT_LANE_OUT ?= build/signoff/prm_lane-base
FLAT_TOP_OUT ?= build/signoff/prm_top-base
FLAT_SDC_DIR ?= build/handoff/base/sdc
FLAT_ECO_LANE_OUT ?= build/signoff/prm_lane-eco
FLAT_ECO_TOP_OUT ?= build/signoff/prm_top-eco
FLAT_ECO_SDC_DIR ?= build/handoff/eco/sdc
FLAT_RUNS = func.SS func.FF shift.SS shift.FF

.PHONY: check-flat check-flat-eco check-flat-fails

check-flat: $(foreach run,$(FLAT_RUNS),$(CHECKS)/flat/$(run).passed)
check-flat-eco: $(foreach run,$(FLAT_RUNS),$(CHECKS)/flat_eco/$(run).passed)

# $(1) mode, $(2) corner, $(3) constraints folder, $(4) cell libraries,
# $(5) lane sign-off folder, $(6) top sign-off folder, $(7) log
define flat_timing
	mkdir -p $(dir $(7))
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(3)/prm_top_$(1).sdc \
	    FLAT_LIBS="$(4) $(KIT_SRAM_LIBS)" \
	    FLAT_LANE_NETLIST=$(5)/layout/final.v FLAT_TOP_NETLIST=$(6)/layout/final.v \
	    FLAT_LANE_SPEF=$(5)/parasitics/$(2).spef FLAT_TOP_SPEF=$(6)/parasitics/$(2).spef \
	    $(PNR) -threads 4 -exit scripts/flat_timing.tcl 2>&1 | tee $(7)
	grep -q '^flat timing: passed' $(7)
endef

flat_mode = $(word 1,$(subst ., ,$(1)))
flat_corner = $(word 2,$(subst ., ,$(1)))

$(CHECKS)/flat/%.passed: scripts/flat_timing.tcl $(FLAT_SDC_DIR)/prm_top_func.sdc $(FLAT_SDC_DIR)/prm_top_shift.sdc FORCE
	rm -f $@
	$(call flat_timing,$(call flat_mode,$*),$(call flat_corner,$*),$(FLAT_SDC_DIR),$(KIT_LIBS_$(call flat_corner,$*)),$(FLAT_LANE_OUT),$(FLAT_TOP_OUT),$(CHECKS)/flat/$*.log)
	touch $@

# the ECO on the updated kit's cells
$(CHECKS)/flat_eco/%.passed: scripts/flat_timing.tcl $(FLAT_ECO_SDC_DIR)/prm_top_func.sdc $(FLAT_ECO_SDC_DIR)/prm_top_shift.sdc FORCE
	rm -f $@
	$(call flat_timing,$(call flat_mode,$*),$(call flat_corner,$*),$(FLAT_ECO_SDC_DIR),$(KIT_UPDATE_LIBS_$(call flat_corner,$*)),$(FLAT_ECO_LANE_OUT),$(FLAT_ECO_TOP_OUT),$(CHECKS)/flat_eco/$*.log)
	touch $@

# The check must fail on constraints whose grid outputs must hold 300 ps
# past the reference edge, a port miss with every register path clean.
check-flat-fails: scripts/flat_timing.tcl $(FLAT_SDC_DIR)/prm_top_func.sdc
	mkdir -p $(CHECKS)/flat
	sed -E '/^set_output_delay .* -min .*m[0-9]_axis_/s/^set_output_delay [0-9.]+/set_output_delay -300.0/' \
	    $(FLAT_SDC_DIR)/prm_top_func.sdc > $(CHECKS)/flat/late_hold.sdc
	! cmp -s $(FLAT_SDC_DIR)/prm_top_func.sdc $(CHECKS)/flat/late_hold.sdc
	! FLAT_MODE=func FLAT_CORNER=FF FLAT_SDC=$(CHECKS)/flat/late_hold.sdc \
	    FLAT_LIBS="$(KIT_LIBS_FF) $(KIT_SRAM_LIBS)" \
	    FLAT_LANE_NETLIST=$(FLAT_LANE_OUT)/layout/final.v FLAT_TOP_NETLIST=$(FLAT_TOP_OUT)/layout/final.v \
	    FLAT_LANE_SPEF=$(FLAT_LANE_OUT)/parasitics/FF.spef FLAT_TOP_SPEF=$(FLAT_TOP_OUT)/parasitics/FF.spef \
	    $(PNR) -threads 4 -exit scripts/flat_timing.tcl > $(CHECKS)/flat/fails.log 2>&1
	grep -q '^flat func FF outputs: hold -' $(CHECKS)/flat/fails.log
	grep -q '^flat timing: FAIL' $(CHECKS)/flat/fails.log

# grid read to output pins, inside lane 0
.PHONY: check-read-latency check-read-latency-fails

check-read-latency:
	mkdir -p $(CHECKS)/read_latency
	$(call simulate,tests/read_latency/files.f,read_latency_tb) +bound=6 2>&1 | tee $(CHECKS)/read_latency/run.log
	grep -q '^READ LATENCY PASS' $(CHECKS)/read_latency/run.log

# The check must fail against a bound below the measured latency.
check-read-latency-fails:
	mkdir -p $(CHECKS)/read_latency
	-$(call simulate,tests/read_latency/files.f,read_latency_tb) +bound=3 > $(CHECKS)/read_latency/fails.log 2>&1
	grep -q '^READ LATENCY FAIL' $(CHECKS)/read_latency/fails.log

# SLVT share of the final netlists that sign-off writes
.PHONY: check-vt-final check-vt-final-eco

check-vt-final:
	$(TCLSH) scripts/vt_share.tcl $(FLAT_LANE_OUT)/layout/final.v -slvt_limit $(SLVT_LIMIT)
	$(TCLSH) scripts/vt_share.tcl $(FLAT_TOP_OUT)/layout/final.v -slvt_limit $(SLVT_LIMIT) -async_scope '$(TOP_ASYNC_SCOPE)'

check-vt-final-eco:
	$(TCLSH) scripts/vt_share.tcl $(FLAT_ECO_LANE_OUT)/layout/final.v -slvt_limit $(SLVT_LIMIT)
	$(TCLSH) scripts/vt_share.tcl $(FLAT_ECO_TOP_OUT)/layout/final.v -slvt_limit $(SLVT_LIMIT) -async_scope '$(TOP_ASYNC_SCOPE)'

# scan_en tree figures for the run records, shift mode, both levels
.PHONY: report-scan-enable

SCAN_ENABLE_LANE_DIR ?= build/lane
SCAN_ENABLE_TOP_DIR ?= build/top
SCAN_ENABLE_SDC_DIR ?= constraints

# $(1) level, $(2) folder, $(3) corner, $(4) extra libraries
define scan_enable_report
	SE_LEVEL=$(1) SE_CORNER=$(3) SE_CLOCK=core_clk SE_DB=$(2)/final.odb SE_SPEF=$(2)/final.spef \
	    SE_SDC=$(SCAN_ENABLE_SDC_DIR)/prm_$(1)_shift.sdc SE_LIBS="$(KIT_LIBS_$(3)) $(KIT_SRAM_LIBS) $(4)" \
	    $(PNR) -threads 4 -exit scripts/scan_enable.tcl 2>&1 | grep '^scan_en ' | tee -a $(CHECKS)/scan_enable.txt
endef

report-scan-enable:
	mkdir -p $(CHECKS)
	rm -f $(CHECKS)/scan_enable.txt
	$(call scan_enable_report,lane,$(SCAN_ENABLE_LANE_DIR),SS,)
	$(call scan_enable_report,lane,$(SCAN_ENABLE_LANE_DIR),FF,)
	$(call scan_enable_report,top,$(SCAN_ENABLE_TOP_DIR),SS,$(SCAN_ENABLE_LANE_DIR)/prm_lane_SS.lib)
	$(call scan_enable_report,top,$(SCAN_ENABLE_TOP_DIR),FF,$(SCAN_ENABLE_LANE_DIR)/prm_lane_FF.lib)
	test $$(wc -l < $(CHECKS)/scan_enable.txt) -eq 4

# metal revision 1 of the top, with the base lanes
CHECK_METAL_TOP_DB ?= build/metal/top/final.odb
FLAT_METAL_TOP_OUT ?= build/signoff/prm_top-metal
FLAT_METAL_SDC_DIR ?= build/handoff/metal/sdc

.PHONY: check-scan-top-metal check-reset-x-metal check-flat-metal check-vt-final-metal

$(CHECKS)/metal/top/prm_top.v: $(CHECK_METAL_TOP_DB) scripts/scan_shift.tcl
	mkdir -p $(@D)
	SCAN_DB=$< SCAN_NETLIST=$@ $(PNR) -exit scripts/scan_shift.tcl 2>&1 | tee $(@D)/netlist.log
	test -s $@

$(CHECKS)/metal/top/scan/scan_shift.f: $(CHECKS)/metal/top/prm_top.v $(CHECKS)/lane/prm_lane.v \
    scripts/scan_shift.py tests/scan/scan_shift_tb.sv
	$(call scan_prepare,$(CHECKS)/metal/top/scan,$(CHECKS)/metal/top/prm_top.v $(CHECKS)/lane/prm_lane.v,prm_top,$(CHECK_TOP_CHAINS),core_clk apb_clk)

check-scan-top-metal: $(CHECKS)/metal/top/scan/scan_shift.f
	$(call scan_shift,$(CHECKS)/metal/top/scan)

# the patched RTL top with the base lane's netlist
check-reset-x-metal: $(CHECKS)/lane/scan/netlist.f $(METAL)/prm_top.json
	mkdir -p $(CHECKS)/metal/reset
	printf '%s\n' $(abspath $(CHECK_CELLS) $(CHECK_SRAM_MODELS) $(METAL_RTL) $(CHECK_RESET_BENCH)) \
	    > $(CHECKS)/metal/reset/rtl.f
	$(call simulate,$(CHECKS)/metal/reset/rtl.f,four_state_reset_top) 2>&1 | tee $(CHECKS)/metal/reset/rtl.log
	grep -q '^reset: PASS' $(CHECKS)/metal/reset/rtl.log

check-flat-metal: $(foreach run,$(FLAT_RUNS),$(CHECKS)/flat_metal/$(run).passed)

$(CHECKS)/flat_metal/%.passed: scripts/flat_timing.tcl $(FLAT_METAL_SDC_DIR)/prm_top_func.sdc $(FLAT_METAL_SDC_DIR)/prm_top_shift.sdc FORCE
	rm -f $@
	$(call flat_timing,$(call flat_mode,$*),$(call flat_corner,$*),$(FLAT_METAL_SDC_DIR),$(KIT_LIBS_$(call flat_corner,$*)),$(FLAT_LANE_OUT),$(FLAT_METAL_TOP_OUT),$(CHECKS)/flat_metal/$*.log)
	touch $@

check-vt-final-metal:
	$(TCLSH) scripts/vt_share.tcl $(FLAT_METAL_TOP_OUT)/layout/final.v -slvt_limit $(SLVT_LIMIT) -async_scope '$(TOP_ASYNC_SCOPE)'

# clock arrival at the six lane pins and the lanes' lag behind the top's
# registers, flat, at SS and FF, for the base and the metal top
.PHONY: report-clock-arrival

# $(1) corner, $(2) constraints folder, $(3) top sign-off folder, $(4) report
define clock_arrival_report
	CLOCK_CORNER=$(1) CLOCK_LIBS="$(KIT_LIBS_$(1)) $(KIT_SRAM_LIBS)" CLOCK_SDC=$(2)/prm_top_func.sdc \
	    CLOCK_LANE_NETLIST=$(FLAT_LANE_OUT)/layout/final.v CLOCK_TOP_NETLIST=$(3)/layout/final.v \
	    CLOCK_LANE_SPEF=$(FLAT_LANE_OUT)/parasitics/$(1).spef CLOCK_TOP_SPEF=$(3)/parasitics/$(1).spef \
	    $(PNR) -threads 4 -exit scripts/clock_arrival.tcl 2>&1 | tee $(CHECKS)/clock_arrival.log | grep '^clock' >> $(4)
	grep -q '^clock arrival: done' $(CHECKS)/clock_arrival.log
endef

report-clock-arrival: $(FLAT_SDC_DIR)/prm_top_func.sdc $(FLAT_METAL_SDC_DIR)/prm_top_func.sdc scripts/clock_arrival.tcl
	mkdir -p $(CHECKS)
	rm -f $(CHECKS)/clock_arrival.txt $(CHECKS)/clock_arrival_metal.txt
	$(call clock_arrival_report,SS,$(FLAT_SDC_DIR),$(FLAT_TOP_OUT),$(CHECKS)/clock_arrival.txt)
	$(call clock_arrival_report,FF,$(FLAT_SDC_DIR),$(FLAT_TOP_OUT),$(CHECKS)/clock_arrival.txt)
	$(call clock_arrival_report,SS,$(FLAT_METAL_SDC_DIR),$(FLAT_METAL_TOP_OUT),$(CHECKS)/clock_arrival_metal.txt)
	$(call clock_arrival_report,FF,$(FLAT_METAL_SDC_DIR),$(FLAT_METAL_TOP_OUT),$(CHECKS)/clock_arrival_metal.txt)
	cat $(CHECKS)/clock_arrival.txt $(CHECKS)/clock_arrival_metal.txt

# power by kind of cell, unit and clock gate, and the valid share of each
# pipeline stage, from a sign-off folder and the routed database it signed off
.PHONY: report-power

POWER_LANE_OUT ?= build/signoff/prm_lane-base
POWER_LANE_DB ?= build/lane/final.odb
POWER_TOP_OUT ?= build/signoff/prm_top-base
POWER_TOP_DB ?= build/top/final.odb
POWER_LANE_PLANNED = signoff/prm_lane.limits.toml

# $(1) level, $(2) routed database, $(3) sign-off folder, $(4) options of the breakdown
define power_report
	GATING_DB=$(2) GATING_TSV=$(CHECKS)/power/$(1).tsv $(PNR) -exit scripts/clock_gating.tcl 2>&1 \
	    | tee $(CHECKS)/power/$(1)_gating.log
	grep -q '^clock gating: passed' $(CHECKS)/power/$(1)_gating.log
	python3 scripts/power_breakdown.py $(3) --gating $(CHECKS)/power/$(1).tsv $(4) > $(CHECKS)/power/$(1).rst.new
	mv $(CHECKS)/power/$(1).rst.new $(CHECKS)/power/$(1).rst
endef

report-power: scripts/clock_gating.tcl scripts/power_breakdown.py
	mkdir -p $(CHECKS)/power
	$(call power_report,prm_lane,$(POWER_LANE_DB),$(POWER_LANE_OUT),--planned $(POWER_LANE_PLANNED))
	$(call power_report,prm_top,$(POWER_TOP_DB),$(POWER_TOP_OUT),--block prm_lane=$(POWER_LANE_OUT))

# The flow's own power report of each level with the workload's activity, at
# placement, after the tree, at global route, after detailed routing and
# after the recovery on the routed database, against the sign-off figures of
# the same build. The testbench's workload runs on each stage's netlist: a
# lane netlist under the top's RTL, of which one lane's value changes are
# read, or a top netlist over the lanes' RTL, of which the top's own cells
# and the lanes' pins are read. The lanes' RTL gives the same values at
# their pins as their netlists, whose equivalence is proven, and keeps the
# dump small.
.PHONY: report-power-flow report-power-flow-fails

POWER_FLOW_LANE ?= build/lane
POWER_FLOW_TOP ?= build/top
POWER_FLOW_SIGNOFF ?= build/signoff/prm_lane-base
POWER_FLOW_TOP_SIGNOFF ?= build/signoff/prm_top-base
POWER_FLOW_OUT ?= $(CHECKS)/power_flow
POWER_FLOW_TITLE ?= $(POWER_FLOW_LANE) and $(POWER_FLOW_TOP)
POWER_FLOW_NETLISTS = place cts route final
POWER_FLOW_STAGES = place cts groute route final
# the workload runs at the period that the grade's sign-off gives the bench
POWER_FLOW_PERIOD_NS ?= 0.943
POWER_FLOW_SIM_FILES = $(TOP_RTL) $(CHECK_SRAM_MODELS) $(CHECK_CELLS) tb/prm_tb.sv tb/prm_tb_pkg.sv \
                       scripts/workload_files.py scripts/scan_shift.py
POWER_FLOW_SCRIPTS = flow/workload_power.tcl scripts/scan_shift.tcl

# each level: layout folder, module, RTL file that the netlist replaces,
# scope and depth of the dump, constraints, views, settings
POWER_FLOW_DIR_lane = $(POWER_FLOW_LANE)
POWER_FLOW_MODULE_lane = prm_lane
POWER_FLOW_DROP_lane = rtl/prm_lane.sv
POWER_FLOW_SCOPE_lane = prm_tb.dut.u_lane_0
POWER_FLOW_DEPTH_lane = 0
POWER_FLOW_SDC_lane = $(LANE_FUNC_SDC)
POWER_FLOW_LIBS_lane = $(KIT_LIBS_TT) $(KIT_SRAM_LIBS)
POWER_FLOW_SETTINGS_lane = flow/lane/settings.tcl

POWER_FLOW_DIR_top = $(POWER_FLOW_TOP)
POWER_FLOW_MODULE_top = prm_top
POWER_FLOW_DROP_top = rtl/prm_top.sv
POWER_FLOW_SCOPE_top = prm_tb.dut
# the top's nets and its cells' pins, not the lanes' inside
POWER_FLOW_DEPTH_top = 2
POWER_FLOW_SDC_top = $(TOP_PD_SDC)
POWER_FLOW_LIBS_top = $(KIT_LIBS_TT) $(POWER_FLOW_LANE)/prm_lane_TT.lib
POWER_FLOW_SETTINGS_top = flow/top/settings.tcl

# the database of each stage
POWER_FLOW_DB_place = place
POWER_FLOW_DB_cts = cts
POWER_FLOW_DB_groute = cts
POWER_FLOW_DB_route = route
POWER_FLOW_DB_final = final

# netlist and workload of one database
# $(1) level, $(2) database
define power_flow_workload
$(POWER_FLOW_OUT)/$(1)/$(2)/workload.vcd: $(POWER_FLOW_DIR_$(1))/$(2).odb $(POWER_FLOW_SCRIPTS) $(POWER_FLOW_SIM_FILES)
	mkdir -p $$(@D)
	SCAN_DB=$$< SCAN_NETLIST=$$(@D)/$(POWER_FLOW_MODULE_$(1)).v $$(PNR) -exit scripts/scan_shift.tcl \
	    > $$(@D)/netlist.log 2>&1
	test -s $$(@D)/$(POWER_FLOW_MODULE_$(1)).v
	python3 scripts/workload_files.py --netlist $$(@D)/$(POWER_FLOW_MODULE_$(1)).v \
	    --module $(POWER_FLOW_MODULE_$(1)) --rtl $$(TOP_RTL) --drop $(POWER_FLOW_DROP_$(1)) \
	    --bench tb/prm_tb_pkg.sv tb/prm_tb.sv --cells $$(CHECK_CELLS) --models $$(CHECK_SRAM_MODELS) \
	    --scope $(POWER_FLOW_SCOPE_$(1)) --depth $(POWER_FLOW_DEPTH_$(1)) --vcd $$@.part --out $$(@D)
	rm -f $$@.part
	$$(call simulate_netlist_with,$$(@D)/files.f,prm_tb,workload_dump) +test=workload +period_ns=$(POWER_FLOW_PERIOD_NS) \
	    > $$(@D)/workload.log 2>&1
	grep -q '^BENCH PASS' $$(@D)/workload.log
	test -s $$@.part
	mv $$@.part $$@
endef

# power of one stage
# $(1) level, $(2) stage
define power_flow_stage
$(POWER_FLOW_OUT)/$(1)/$(2).tsv: $(POWER_FLOW_OUT)/$(1)/$(POWER_FLOW_DB_$(2))/workload.vcd \
    $(POWER_FLOW_DIR_$(1))/$(POWER_FLOW_DB_$(2)).odb $(POWER_FLOW_SCRIPTS) $(POWER_FLOW_SETTINGS_$(1)) \
    $(POWER_FLOW_LIBS_$(1)) $(POWER_FLOW_SDC_$(1))
	$(call power_flow_run,$(1),$(2),$(POWER_FLOW_DB_$(2)),$$<,$(subst .,/,$(POWER_FLOW_SCOPE_$(1))),$$@.part) \
	    > $(POWER_FLOW_OUT)/$(1)/$(2).log 2>&1
	mv $$@.part $$@
endef

# $(1) level, $(2) stage, $(3) database, $(4) VCD, $(5) scope, $(6) table
power_flow_run = WORKLOAD_LEVEL=$(1) WORKLOAD_STAGE=$(2) WORKLOAD_DB=$(POWER_FLOW_DIR_$(1))/$(3).odb \
	WORKLOAD_SPEF=$(POWER_FLOW_DIR_$(1))/$(3).spef WORKLOAD_VCD=$(4) WORKLOAD_SCOPE=$(5) \
	WORKLOAD_LIBS="$(POWER_FLOW_LIBS_$(1))" WORKLOAD_SDC=$(POWER_FLOW_SDC_$(1)) WORKLOAD_RC=$(LANE_RC) \
	WORKLOAD_THREADS=4 WORKLOAD_TSV=$(6) $(PNR) -exit flow/workload_power.tcl

$(foreach level,lane top,$(foreach netlist,$(POWER_FLOW_NETLISTS),\
  $(eval $(call power_flow_workload,$(level),$(netlist)))))
$(foreach level,lane top,$(foreach stage,$(POWER_FLOW_STAGES),\
  $(eval $(call power_flow_stage,$(level),$(stage)))))

$(POWER_FLOW_OUT)/power.rst: $(foreach level,lane top,$(foreach stage,$(POWER_FLOW_STAGES),\
    $(POWER_FLOW_OUT)/$(level)/$(stage).tsv)) scripts/workload_power_table.py $(POWER_LANE_PLANNED)
	python3 scripts/workload_power_table.py $(foreach stage,$(POWER_FLOW_STAGES),$(POWER_FLOW_OUT)/lane/$(stage).tsv) \
	    --planned $(POWER_LANE_PLANNED) $(if $(POWER_FLOW_SIGNOFF),--signoff $(POWER_FLOW_SIGNOFF)) \
	    --title 'Lane power in mW at TT on the sustained workload, $(POWER_FLOW_TITLE)' > $@.part
	echo >> $@.part
	python3 scripts/workload_power_table.py $(foreach stage,$(POWER_FLOW_STAGES),$(POWER_FLOW_OUT)/top/$(stage).tsv) \
	    --block prm_lane=$(POWER_FLOW_SIGNOFF) --views 'Lane pins' --added 'Lanes' \
	    $(if $(POWER_FLOW_TOP_SIGNOFF),--signoff $(POWER_FLOW_TOP_SIGNOFF)) \
	    --title 'Top power in mW at TT on the sustained workload, $(POWER_FLOW_TITLE)' >> $@.part
	mv $@.part $@
	cat $@

report-power-flow:
	rm -rf $(POWER_FLOW_OUT)
	$(MAKE) -j3 $(POWER_FLOW_OUT)/power.rst report-power-flow-fails
	rm -f $(POWER_FLOW_OUT)/*/*/workload.vcd

# The report must refuse activity that leaves pins without a value: here
# the routed lane reads the values simulated on the placed netlist, which
# has no clock tree and none of the later repairs.
POWER_FLOW_FAILS = $(POWER_FLOW_OUT)/fails

report-power-flow-fails: $(POWER_FLOW_OUT)/lane/place/workload.vcd
	mkdir -p $(POWER_FLOW_FAILS)
	! $(call power_flow_run,lane,final,final,$<,$(subst .,/,$(POWER_FLOW_SCOPE_lane)),$(POWER_FLOW_FAILS)/final.tsv) \
	    > $(POWER_FLOW_FAILS)/final.log 2>&1
	grep -E 'workload power: [0-9]+ pins annotated from the simulation, [1-9][0-9]* left without activity' \
	    $(POWER_FLOW_FAILS)/final.log
	test ! -e $(POWER_FLOW_FAILS)/final.tsv

# worst setup slack at SS and failing endpoints by class of path, on one
# stage's database of either level, for the run records
.PHONY: report-path-classes-lane report-path-classes-top

PATHS_STAGE ?= place
PATHS_OUT ?= $(CHECKS)/paths

# $(1) level, $(2) folder, $(3) constraints, $(4) further libraries
define path_classes
	mkdir -p $(PATHS_OUT)
	PATHS_LEVEL=$(1) PATHS_DB=$(2)/$(PATHS_STAGE).odb PATHS_SPEF='$(wildcard $(2)/$(PATHS_STAGE).spef)' \
	    PATHS_SDC=$(3) PATHS_STAGE=$(PATHS_STAGE) PATHS_LIBS='$(KIT_LIBS_SS) $(KIT_SRAM_LIBS) $(4)' \
	    PATHS_RC=$(LANE_RC) $(PNR) -exit scripts/path_classes.tcl 2>&1 | tee $(PATHS_OUT)/$(1)_$(PATHS_STAGE).log
	grep -q '^path classes: done' $(PATHS_OUT)/$(1)_$(PATHS_STAGE).log
endef

report-path-classes-lane: scripts/path_classes.tcl
	$(call path_classes,lane,$(LANE_PD),$(LANE_FUNC_SDC),)

report-path-classes-top: scripts/path_classes.tcl
	$(call path_classes,top,$(TOP_PD),$(TOP_PD_SDC),$(TOP_PD_LANE_LIB))

# hold buffers of the routed top by the path that each one pads, and how
# many of them the repair on extracted wires added after the route
.PHONY: report-hold-buffers

HOLD_TOP_DB ?= build/top/final.odb
HOLD_BASE_DB ?= $(dir $(HOLD_TOP_DB))route.odb
HOLD_OUT ?= $(CHECKS)/hold_buffers.txt

report-hold-buffers: scripts/hold_buffers.tcl
	mkdir -p $(dir $(HOLD_OUT))
	HOLD_TOP_DB=$(HOLD_TOP_DB) HOLD_BASE_DB=$(HOLD_BASE_DB) $(PNR) -exit scripts/hold_buffers.tcl 2>&1 \
	    | tee $(basename $(HOLD_OUT)).log | grep '^hold ' | tee $(HOLD_OUT)
	grep -q '^hold buffers: done' $(basename $(HOLD_OUT)).log
