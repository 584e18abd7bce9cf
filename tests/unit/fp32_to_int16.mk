BUILD ?= build
PYTHON ?= python3

# the converter with the SATURATED flag exists only in the INT16 ECO1 source, so its path can be set
FP32_TO_INT16_RTL ?= $(BUILD)/int16_eco1/src/rtl/fp32_to_int16.v
FP32_TO_INT16_VECTORS := tests/cases/fp32_to_int16/vectors.hex
FP32_TO_INT16_BUILD := $(BUILD)/fp32_to_int16

.PHONY: fp32-to-int16-test fp32-to-int16-test-sim fp32-to-int16-vectors-check

fp32-to-int16-test: fp32-to-int16-vectors-check fp32-to-int16-test-sim

# committed vectors must match what the generator writes from the model
fp32-to-int16-vectors-check: tests/gen_fp32_to_int16_cases.py model/fp32.py
	@mkdir -p $(FP32_TO_INT16_BUILD)
	$(PYTHON) tests/gen_fp32_to_int16_cases.py --output $(FP32_TO_INT16_BUILD)/vectors.hex
	cmp $(FP32_TO_INT16_BUILD)/vectors.hex $(FP32_TO_INT16_VECTORS)

# the file list is written on every run, because the path of the file under test can change between runs
fp32-to-int16-test-sim: $(FP32_TO_INT16_RTL) tests/unit/fp32_to_int16_tb.sv $(FP32_TO_INT16_VECTORS)
	$(if $(value run_simulator),,$(error run_simulator is not defined, include the tools make file))
	@mkdir -p $(FP32_TO_INT16_BUILD)
	printf '%s\n' $(FP32_TO_INT16_RTL) tests/unit/fp32_to_int16_tb.sv > $(FP32_TO_INT16_BUILD)/files.f
	$(call run_simulator,$(FP32_TO_INT16_BUILD)/files.f,fp32_to_int16_tb,+vectors=$(FP32_TO_INT16_VECTORS))
