BUILD ?= build

SRAM_SCAN_WRAPPERS := rtl/sram_256x64.v rtl/sram_256x128.v
SRAM_SCAN_MODELS := rtl/clock_gate.v rtl/models/ICGx1_ASAP7_75t_L.v rtl/models/fakeram_256x64.v rtl/models/fakeram_256x128.v
SRAM_SCAN_BENCH := tests/unit/sram_scan_tb.sv
SRAM_SCAN_BUILD := $(BUILD)/sram_scan
SRAM_SCAN_BAD := $(SRAM_SCAN_BUILD)/bad

.PHONY: sram-scan-test sram-scan-test-bad

$(SRAM_SCAN_BUILD)/files.f: $(SRAM_SCAN_WRAPPERS) $(SRAM_SCAN_MODELS) $(SRAM_SCAN_BENCH)
	@mkdir -p $(SRAM_SCAN_BUILD)
	printf '%s\n' $^ > $@

# a fired wrapper assertion fails the run through the simulator's exit status, even with the bench's own checks clean
sram-scan-test: $(SRAM_SCAN_BUILD)/files.f
	$(if $(value run_simulator),,$(error run_simulator is not defined, include the tools make file))
	$(call run_simulator,$<,sram_scan_tb,) > $(SRAM_SCAN_BUILD)/run.log 2>&1 || (cat $(SRAM_SCAN_BUILD)/run.log; exit 1)
	cat $(SRAM_SCAN_BUILD)/run.log
	! grep -q 'sram: macro clock edge' $(SRAM_SCAN_BUILD)/run.log
	grep -q '^sram_scan_tb: PASS' $(SRAM_SCAN_BUILD)/run.log

# wrappers with the test enable of their clock gates tied low
$(SRAM_SCAN_BAD)/files.f: $(SRAM_SCAN_WRAPPERS) $(SRAM_SCAN_MODELS) $(SRAM_SCAN_BENCH)
	@mkdir -p $(SRAM_SCAN_BAD)
	for wrapper in $(SRAM_SCAN_WRAPPERS); do \
	  sed "s/\.test_enable *(scan_en)/.test_enable (1'b0)/" $$wrapper > $(SRAM_SCAN_BAD)/$$(basename $$wrapper) && \
	  grep -q "\.test_enable (1'b0)" $(SRAM_SCAN_BAD)/$$(basename $$wrapper) || exit 1; \
	done
	printf '%s\n' $(addprefix $(SRAM_SCAN_BAD)/,$(notdir $(SRAM_SCAN_WRAPPERS))) $(SRAM_SCAN_MODELS) $(SRAM_SCAN_BENCH) > $@

# passes only if the run fails, and both the assertion and the bench's edge count report a missing edge in scan shift
sram-scan-test-bad: $(SRAM_SCAN_BAD)/files.f
	$(if $(value run_simulator),,$(error run_simulator is not defined, include the tools make file))
	! $(call run_simulator,$<,sram_scan_tb,) > $(SRAM_SCAN_BAD)/run.log 2>&1
	grep -m 2 'sram: macro clock edge 0 at a clk edge with ce 0 and scan_en 1' $(SRAM_SCAN_BAD)/run.log
	grep -m 2 'macro clock edges 0 (256x64) and 0 (256x128) with ce 0 and scan_en 1' $(SRAM_SCAN_BAD)/run.log
	grep '^sram_scan_tb: FAIL' $(SRAM_SCAN_BAD)/run.log
