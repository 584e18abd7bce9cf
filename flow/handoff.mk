# hand-off to chip integration
HANDOFF := $(BUILD)/handoff
SIGNOFF_NAME = $(basename $(notdir $(CONFIG)))
SIGNOFF_RUN ?= build/signoff/$(SIGNOFF_NAME)
SPEF_CORNERS := SS TT FF
HANDOFF_NOTE = $(if $(filter %_int16.toml,$(CONFIG)),doc/int16_revision.rst,$(if $(filter %_int16_eco1.toml,$(CONFIG)),doc/eco1_change_note.rst,$(if $(filter %_int16_1g.toml,$(CONFIG)),doc/int16_1g_grade.rst,$(if $(filter %_int16_1200mhz.toml,$(CONFIG)),doc/int16_1200mhz_grade.rst))))

HANDOFF_FILES = \
  rsp_tile.odb=$(STAGES)/final.odb \
  rsp_tile.def=$(STAGES)/final.def \
  rsp_tile.gds=$(STAGES)/final.gds \
  rsp_tile.v=$(STAGES)/final.v \
  rsp_tile.lef=$(VIEWS)/rsp_tile.lef \
  $(foreach corner,ss tt ff,rsp_tile_$(corner).lib=$(VIEWS)/rsp_tile_$(corner).lib) \
  $(foreach corner,$(SPEF_CORNERS),rsp_tile_$(corner).spef=$(SIGNOFF_RUN)/parasitics/$(corner).spef) \
  func.sdc=constraints/func.sdc \
  shift.sdc=constraints/shift.sdc \
  rsp_tile_func.sdc=$(VIEWS)/rsp_tile_func.sdc \
  rsp_tile_shift.sdc=$(VIEWS)/rsp_tile_shift.sdc \
  pin_order.tcl=flow/pin_order.tcl \
  $(if $(HANDOFF_NOTE),$(notdir $(HANDOFF_NOTE))=$(HANDOFF_NOTE))

.PHONY: handoff

# the layout, views and sign-off run are taken as they are, and a missing or older one stops the target
handoff:
	@test ! -f $(BUILD)/synth/rsp_tile.v || { $(MAKE) -q --no-print-directory $(BUILD)/synth/rsp_tile.v; status=$$?; \
	  test $$status -eq 0 || { test $$status -eq 1 && problem="is older than its sources, so the layout is too" || \
	  problem="has sources that cannot be found"; echo "handoff: FAIL, $(BUILD)/synth/rsp_tile.v $$problem"; exit 1; }; }
	python3 scripts/write_manifest.py $(HANDOFF) --run $(SIGNOFF_RUN) --layout $(STAGES)/final.def \
	  --netlist $(BUILD)/synth/rsp_tile.v --views $(VIEWS) $(HANDOFF_FILES)
