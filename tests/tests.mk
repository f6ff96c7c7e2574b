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
