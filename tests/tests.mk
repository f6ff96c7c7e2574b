TESTS_OUT ?= build/tests
TEST_MODELS = $(sort $(wildcard tb/models/*.v)) $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
              $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

.PHONY: test-long-count test-long-count-fails

# saturation of LONG, about 80 million core_clk cycles
LONG_COUNT_BENCH = tb/prm_tb_pkg.sv tests/long_count/long_count_tb.sv

# $(1) folder, $(2) RTL files
define long_count_files
	mkdir -p $(1)
	printf '%s\n' $(abspath $(2) $(TEST_MODELS) $(LONG_COUNT_BENCH)) > $(1)/files.f
endef

test-long-count:
	$(call long_count_files,$(TESTS_OUT)/long_count,$(TOP_RTL))
	$(call simulate,$(TESTS_OUT)/long_count/files.f,long_count_tb) 2>&1 | tee $(TESTS_OUT)/long_count/run.log
	grep -q '^LONG COUNT PASS' $(TESTS_OUT)/long_count/run.log

# The test must refuse an RTL copy whose LONG counts wrap at 0xFFFF instead
# of saturating.
LONG_COUNT_FAILS = $(TESTS_OUT)/long_count_fails

test-long-count-fails:
	rm -rf $(LONG_COUNT_FAILS)
	mkdir -p $(LONG_COUNT_FAILS)/rtl
	cp $(TOP_RTL) $(LONG_COUNT_FAILS)/rtl/
	sed -i 's/saturating_increment(long_count\[carrier\], long_hit\[carrier\])/long_count[carrier] + long_hit[carrier]/' \
	    $(LONG_COUNT_FAILS)/rtl/prm_event_counters.sv
	! cmp -s rtl/prm_event_counters.sv $(LONG_COUNT_FAILS)/rtl/prm_event_counters.sv
	$(call long_count_files,$(LONG_COUNT_FAILS),$(addprefix $(LONG_COUNT_FAILS)/rtl/,$(notdir $(TOP_RTL))))
	! $(call simulate,$(LONG_COUNT_FAILS)/files.f,long_count_tb) > $(LONG_COUNT_FAILS)/run.log 2>&1
	grep 'LONG of carrier [0-5] reads 00000004, expected 0000ffff' $(LONG_COUNT_FAILS)/run.log

.PHONY: test-gate-enables test-gate-enables-fails

# clock-gate enables against the data their groups take, on the top-level bench
GATE_ENABLES_BENCH = tb/prm_tb_pkg.sv tb/prm_tb.sv tests/gate_enables/gate_enables.sv
GATE_ENABLES_RUNS = workload resets backpressure

# $(1) folder, $(2) RTL files
define gate_enables_files
	mkdir -p $(1)
	printf '%s\n' $(abspath $(2) $(TEST_MODELS) $(GATE_ENABLES_BENCH)) > $(1)/files.f
endef

# $(1) folder, $(2) run
define gate_enables_run
	$(call simulate,$(1)/files.f,prm_tb) +test=$(2) +period_ns=0.943 2>&1 | tee $(1)/$(2).log
	grep -q '^BENCH PASS' $(1)/$(2).log
	grep -q '^GATE ENABLES PASS' $(1)/$(2).log

endef

test-gate-enables:
	$(call gate_enables_files,$(TESTS_OUT)/gate_enables,$(TOP_RTL))
	$(foreach run,$(GATE_ENABLES_RUNS),$(call gate_enables_run,$(TESTS_OUT)/gate_enables,$(run)))

# The check must refuse an RTL copy whose layer-buffer gates and rotator gain
# gates are held open. The bench cannot see that change, so it must still pass.
GATE_ENABLES_FAILS = $(TESTS_OUT)/gate_enables_fails
GATE_ENABLES_PATCH = tests/gate_enables/open_gates.patch

test-gate-enables-fails:
	rm -rf $(GATE_ENABLES_FAILS)
	mkdir -p $(GATE_ENABLES_FAILS)/rtl
	cp $(TOP_RTL) $(GATE_ENABLES_FAILS)/rtl/
	patch -d $(GATE_ENABLES_FAILS) -p1 --fuzz=0 --no-backup-if-mismatch < $(GATE_ENABLES_PATCH)
	$(call gate_enables_files,$(GATE_ENABLES_FAILS),$(addprefix $(GATE_ENABLES_FAILS)/rtl/,$(notdir $(TOP_RTL))))
	! $(call simulate,$(GATE_ENABLES_FAILS)/files.f,prm_tb) +test=workload +period_ns=0.943 \
	    > $(GATE_ENABLES_FAILS)/workload.log 2>&1
	grep -q '^BENCH PASS' $(GATE_ENABLES_FAILS)/workload.log
	grep 'GATE ENABLES FAIL: 18 of 137 gates' $(GATE_ENABLES_FAILS)/workload.log
	test $$(grep -c 'u_lane_[0-5]\.u_layer_buf[01]\.u_clock_gate failed, [1-9][0-9]* cycles open without data, 0 closed' \
	    $(GATE_ENABLES_FAILS)/workload.log) -eq 12
	test $$(grep -c 'u_lane_[0-5]\.u_rotator\.u_gain_gate failed, [1-9][0-9]* cycles open without data, 0 closed' \
	    $(GATE_ENABLES_FAILS)/workload.log) -eq 6

.PHONY: test-commit-hold test-commit-hold-fails

# COMMIT of a second set while one carrier's first beats wait at the input
COMMIT_HOLD_BENCH = tb/prm_tb_pkg.sv tests/commit_hold/commit_hold_tb.sv

# $(1) folder, $(2) RTL files
define commit_hold_files
	mkdir -p $(1)
	printf '%s\n' $(abspath $(2) $(TEST_MODELS) $(COMMIT_HOLD_BENCH)) > $(1)/files.f
endef

test-commit-hold:
	$(call commit_hold_files,$(TESTS_OUT)/commit_hold,$(TOP_RTL))
	$(call simulate,$(TESTS_OUT)/commit_hold/files.f,commit_hold_tb) 2>&1 | tee $(TESTS_OUT)/commit_hold/run.log
	grep -q '^COMMIT HOLD PASS' $(TESTS_OUT)/commit_hold/run.log

# The test must refuse an RTL copy whose start record takes the carrier's live
# set when the first beat leaves the input skid.
COMMIT_HOLD_FAILS = $(TESTS_OUT)/commit_hold_fails
COMMIT_HOLD_PATCH = tests/commit_hold/live_set.patch

test-commit-hold-fails:
	rm -rf $(COMMIT_HOLD_FAILS)
	mkdir -p $(COMMIT_HOLD_FAILS)/rtl
	cp $(TOP_RTL) $(COMMIT_HOLD_FAILS)/rtl/
	patch -d $(COMMIT_HOLD_FAILS) -p1 --fuzz=0 --no-backup-if-mismatch < $(COMMIT_HOLD_PATCH)
	$(call commit_hold_files,$(COMMIT_HOLD_FAILS),$(addprefix $(COMMIT_HOLD_FAILS)/rtl/,$(notdir $(TOP_RTL))))
	! $(call simulate,$(COMMIT_HOLD_FAILS)/files.f,commit_hold_tb) > $(COMMIT_HOLD_FAILS)/run.log 2>&1
	grep 'carrier [0-5] symbol [0-9]* accepted [0-9]* cycles before the COMMIT write of trial [0-5] came out with set [01], expected set [01]' \
	    $(COMMIT_HOLD_FAILS)/run.log
	test $$(grep -c 'accepted [0-9]* cycles before the COMMIT write of trial [0-5] came out with set' $(COMMIT_HOLD_FAILS)/run.log) -eq 12
