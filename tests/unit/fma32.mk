BUILD ?= build
PYTHON ?= python3
VERILATOR ?= verilator

FMA32_SOURCES := rtl/fma32.v tests/unit/fma32_tb.sv
FMA32_VECTORS := tests/cases/fma32/vectors.hex
FMA32_BUILD := $(BUILD)/fma32

.PHONY: fma32-test fma32-test-sim fma32-test-verilator fma32-vectors-check fp32-test fma32-compare

fma32-test: fma32-vectors-check fma32-test-sim fma32-test-verilator

# committed vectors must match what the generator writes from the model
fma32-vectors-check: tests/gen_fma32_cases.py model/fp32.py
	@mkdir -p $(FMA32_BUILD)
	$(PYTHON) tests/gen_fma32_cases.py --output $(FMA32_BUILD)/vectors.hex
	cmp $(FMA32_BUILD)/vectors.hex $(FMA32_VECTORS)

$(FMA32_BUILD)/files.f: $(FMA32_SOURCES)
	@mkdir -p $(FMA32_BUILD)
	printf '%s\n' $(FMA32_SOURCES) > $@

# run_simulator comes from the tools include: $(call run_simulator,FILE_LIST,TOP,PLUSARGS)
fma32-test-sim: $(FMA32_BUILD)/files.f $(FMA32_VECTORS)
	$(if $(value run_simulator),,$(error run_simulator is not defined, include the tools make file))
	$(call run_simulator,$(FMA32_BUILD)/files.f,fma32_tb,+vectors=$(FMA32_VECTORS))

$(FMA32_BUILD)/verilator/fma32_tb: $(FMA32_SOURCES)
	@mkdir -p $(FMA32_BUILD)
	$(VERILATOR) --binary --timing --top-module fma32_tb -Mdir $(FMA32_BUILD)/verilator -o fma32_tb $(FMA32_SOURCES)

fma32-test-verilator: $(FMA32_BUILD)/verilator/fma32_tb $(FMA32_VECTORS)
	$(FMA32_BUILD)/verilator/fma32_tb +vectors=$(FMA32_VECTORS)

fp32-test:
	$(PYTHON) tests/unit/test_fp32.py

# a changed element against the frozen one on random operands, cycle by cycle
FMA32_COMPARE_RTL ?= rtl/fma32.v
FMA32_COMPARE_CASES ?= 20000000

fma32-compare: $(FMA32_COMPARE_RTL) rtl/fma32.v tests/unit/fma32_compare_tb.sv
	$(if $(value run_simulator),,$(error run_simulator is not defined, include the tools make file))
	@mkdir -p $(FMA32_BUILD)
	sed 's/^module fma32 (/module fma32_frozen (/' rtl/fma32.v > $(FMA32_BUILD)/fma32_frozen.v
	grep -q '^module fma32_frozen (' $(FMA32_BUILD)/fma32_frozen.v
	printf '%s\n' $(FMA32_COMPARE_RTL) $(FMA32_BUILD)/fma32_frozen.v tests/unit/fma32_compare_tb.sv > $(FMA32_BUILD)/compare.f
	$(call run_simulator,$(FMA32_BUILD)/compare.f,fma32_compare_tb,+cases=$(FMA32_COMPARE_CASES))
