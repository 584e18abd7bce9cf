# back end
BUILD ?= build
KIT ?= $(FLOW_HOME)/platforms/asap7
export BUILD KIT

STAGES := $(BUILD)/flow
VIEWS := $(BUILD)/views
CHECKS := $(BUILD)/checks
BACKEND_SETTINGS := flow/settings.tcl flow/backend_settings.tcl constraints/func.sdc constraints/shift.sdc $(GRADE_SETTINGS)

# gds
GDS_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT)/lef/fakeram_256x64.lef $(KIT)/lef/fakeram_256x128.lef
GDS_CELLS := $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds
# the SRAMs have no layout and stay black boxes
GDS_EMPTY := fakeram.*

# own checks
MACRO_MODELS := rtl/models/fakeram_256x64.v rtl/models/fakeram_256x128.v
SLVT_LIMIT := 35
CLOCK_SKEW_LIMIT := 60
CLOCK_BALANCE_LIMIT := 20
# least SRAM clock lead at FF (ps) at which the SRAM input hold stays positive without hold buffers
SRAM_LEAD_LIMIT := 40
LOCATIONS := flow/locations.txt
# farthest a point of the rows may lie from a spare cluster (um, Manhattan), and the radius of the spare
# capacity reported around each point; the spares of the INT16 revision and its grade must stand where the
# base revision's do
SPARE_REACH := 25
SPARE_COMPARE = $(if $(filter %_int16.toml %_int16_eco1.toml %_int16_1g.toml %_int16_1200mhz.toml,$(CONFIG)),--compare $(patsubst %/int16,%,$(patsubst %/int16_eco1,%,$(patsubst %/int16_1g,%,$(patsubst %/int16_1200mhz,%,$(BUILD)))))/flow/final.def)
# utilization bounds (percent): the base netlist fixed the outline at 51%, and the INT16 revision and its
# 1.0 GHz grade are held near 55%
UTILIZATION_BOUNDS = $(if $(filter %_int16.toml %_int16_eco1.toml %_int16_1g.toml %_int16_1200mhz.toml,$(CONFIG)),53 57,50 52)

.PHONY: cts route finish gds eco views own-checks signoff eco-signoff record-locations report-scan-enable power-split report-hold-causes report-clock-arrivals \
  report-path-classes report-period-margin \
  check-spares check-scan-shift check-reset-outputs check-vt-share check-clock-tree check-locations check-utilization

cts: $(STAGES)/6_cts.odb
route: $(STAGES)/7_route.odb
finish: $(STAGES)/final.gds
gds: $(STAGES)/final.gds

$(STAGES)/6_cts.odb: $(STAGES)/5_place.def flow/cts.tcl $(BACKEND_SETTINGS)
	$(call layout,cts)

$(STAGES)/7_route.odb: $(STAGES)/6_cts.odb flow/route.tcl $(BACKEND_SETTINGS)
	$(call layout,route)

$(STAGES)/final.def: $(STAGES)/7_route.odb flow/finish.tcl $(BACKEND_SETTINGS)
	$(call layout,finish)

$(STAGES)/final.gds: $(STAGES)/final.def flow/stream_gds.py
	klayout -zz -r flow/stream_gds.py -rd def_file=$< -rd tech_file=$(KIT)/KLayout/asap7.lyt \
	  -rd lef_files="$(GDS_LEFS)" -rd gds_files="$(GDS_CELLS)" -rd allow_empty='$(GDS_EMPTY)' -rd out_file=$@ \
	  > $(STAGES)/gds.log 2>&1 || (tail -20 $(STAGES)/gds.log; exit 1)

# an ECO round on the routed design at sign-off's parasitics, then the final files again
eco: $(STAGES)/final.def
	$(call layout,eco)
	FINISH_STAGE=8_eco $(call layout_script,flow/finish.tcl,$(STAGES)/finish_eco.log)
	rm -f $(STAGES)/final.gds
	$(MAKE) $(STAGES)/final.gds

# the timing models one corner a session
views: $(STAGES)/final.gds
	mkdir -p $(VIEWS)
	VIEW_CORNER=ss $(call layout_script,flow/views.tcl,$(VIEWS)/views_ss.log)
	VIEW_CORNER=tt $(call layout_script,flow/views.tcl,$(VIEWS)/views_tt.log)
	VIEW_CORNER=ff $(call layout_script,flow/views.tcl,$(VIEWS)/views_ff.log)
	cp $(STAGES)/final.gds $(VIEWS)/rsp_tile.gds
	cp $(STAGES)/final.v $(VIEWS)/rsp_tile.v
	cp $(STAGES)/final.spef $(VIEWS)/rsp_tile.spef

# sign-off with one ECO round first, at the parasitics that sign-off extracts from the routed layout,
# because a few nets read slower there than on the global routes that the route stage repairs on; the
# round runs once for each routed layout, so a second sign-off does not repeat it. The own checks run
# whatever the verdict, and the target fails if either does. The final files are written again from the
# routed database first: when only the round's inputs have changed, those left by the last round are
# newer than the routed database, and sign-off would extract the layout that the last round changed.
$(STAGES)/eco.done: $(STAGES)/7_route.odb flow/eco.tcl $(BACKEND_SETTINGS) $(GRADE_SCRIPTS)
	rm -f $(STAGES)/final.def $(STAGES)/final.gds
	$(MAKE) finish
	signoff run $(CONFIG) --only parasitics --out $(BUILD)/signoff/extract
	ECO_PARASITICS=$(BUILD)/signoff/extract/parasitics $(MAKE) eco
	touch $@

signoff: $(STAGES)/eco.done
	signoff run $(CONFIG) $(SIGNOFF_ARGS); verdict=$$?; $(MAKE) own-checks && exit $$verdict

eco-signoff: signoff

own-checks: check-scan-shift check-reset-outputs check-vt-share check-clock-tree check-locations check-utilization check-spares

check-scan-shift: $(STAGES)/final.def
	python3 scripts/check_scan_shift.py --netlist $(STAGES)/final.v --kit $(KIT) --models $(MACRO_MODELS) \
	  --simulator "$(GATE_SIM)" --work $(CHECKS)/scan_shift

check-reset-outputs: $(STAGES)/final.def
	python3 scripts/check_reset_outputs.py --netlist $(STAGES)/final.v --kit $(KIT) --models $(MACRO_MODELS) \
	  --simulator "$(GATE_SIM)" --work $(CHECKS)/reset_outputs

check-vt-share: $(STAGES)/final.def
	python3 scripts/check_vt_share.py $< --limit $(SLVT_LIMIT)

check-clock-tree: $(STAGES)/final.def
	mkdir -p $(CHECKS)
	CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) CLOCK_BALANCE_LIMIT=$(CLOCK_BALANCE_LIMIT) SRAM_LEAD_LIMIT=$(SRAM_LEAD_LIMIT) \
	  $(call layout_script,scripts/check_clock_tree.tcl,$(CHECKS)/clock_tree.log) > /dev/null; status=$$?; \
	  grep -E '^(clock|clk |lite_clk|sram)' $(CHECKS)/clock_tree.log; exit $$status

check-locations: $(STAGES)/final.def
	python3 scripts/check_locations.py $< $(LOCATIONS)

check-utilization: $(STAGES)/final.def
	python3 scripts/check_utilization.py $< --netlist $(BUILD)/synth/rsp_tile.v --lef $(GDS_LEFS) \
	  --bounds $(UTILIZATION_BOUNDS)

check-spares: $(STAGES)/final.def
	python3 scripts/spare_report.py $< --lef $(GDS_LEFS) --reach $(SPARE_REACH) --radius $(SPARE_REACH) $(SPARE_COMPARE)

# worst slew over the scan enable tree in each mode, and the slack of its paths in shift mode, at
# sign-off's extraction where SPEF names it
report-scan-enable: $(STAGES)/final.def
	mkdir -p $(CHECKS)
	$(call layout_script,scripts/scan_enable_slew.tcl,$(CHECKS)/scan_enable.log) > /dev/null; status=$$?; \
	  grep '^scan_en' $(CHECKS)/scan_enable.log; exit $$status

# mean, least and latest clock arrival of each tree at SS and FF: on the tree stage's estimate and on the
# global routes from the tree database, then on the final layout at sign-off's extraction if it has run
report-clock-arrivals: $(STAGES)/final.def
	mkdir -p $(CHECKS)
	ARRIVAL_TABLE=$(CHECKS)/clock_arrivals.tsv $(call layout_script,scripts/clock_arrivals.tcl,$(CHECKS)/clock_arrivals.log) > /dev/null
	ARRIVAL_TABLE=$(CHECKS)/clock_arrivals.tsv ARRIVAL_POINTS=final \
	  $(if $(wildcard $(BUILD)/signoff/$(notdir $(basename $(CONFIG)))/parasitics/SS.spef),FINAL_PARASITICS=$(BUILD)/signoff/$(notdir $(basename $(CONFIG)))/parasitics) \
	  $(call layout_script,scripts/clock_arrivals.tcl,$(CHECKS)/clock_arrivals_final.log) > /dev/null
	cat $(CHECKS)/clock_arrivals.txt

# worst setup slack at SS by class of path and by unit, at placement, on the global route of the tree
# database before its repair, and on the final layout at sign-off's extraction if it has run
report-path-classes: $(STAGES)/5_place.def
	mkdir -p $(CHECKS)
	CLASS_POINT=place CLASS_TABLE=$(CHECKS)/classes_place.tsv $(call layout_script,scripts/path_classes.tcl,$(CHECKS)/classes_place.log) > /dev/null
	CLASS_POINT=global CLASS_TABLE=$(CHECKS)/classes_global.tsv $(call layout_script,scripts/path_classes.tcl,$(CHECKS)/classes_global.log) > /dev/null
	$(if $(wildcard $(SIGNOFF_RUN)/parasitics/SS.spef),CLASS_POINT=final CLASS_SPEF=$(SIGNOFF_RUN)/parasitics/SS.spef \
	  CLASS_TABLE=$(CHECKS)/classes_final.tsv $(call layout_script,scripts/path_classes.tcl,$(CHECKS)/classes_final.log) > /dev/null)
	cat $(CHECKS)/classes_*.txt

# worst setup and hold slack of the final layout at the last sign-off run's parasitics, timed at another
# clk period (MARGIN_PERIOD_PS, in ps): how far the layout's period can move without a new layout
report-period-margin: $(STAGES)/final.def
	@test -n "$(MARGIN_PERIOD_PS)" || { echo "period margin: FAIL, give MARGIN_PERIOD_PS"; exit 1; }
	mkdir -p $(CHECKS)
	CLK_PERIOD_PS=$(MARGIN_PERIOD_PS) PERIOD_PARASITICS=$(SIGNOFF_RUN)/parasitics \
	  $(call layout_script,scripts/period_margin.tcl,$(CHECKS)/period_margin_$(MARGIN_PERIOD_PS).log) > /dev/null; status=$$?; \
	  grep '^period margin' $(CHECKS)/period_margin_$(MARGIN_PERIOD_PS).log; exit $$status

# the limits file whose per-macro SRAM power the configuration takes
POWER_LIMITS = $(if $(filter %_1g.toml,$(CONFIG)),signoff/rsp_tile_1g.limits.toml,$(if $(filter %_1200mhz.toml,$(CONFIG)),signoff/rsp_tile_1200mhz.limits.toml,signoff/rsp_tile.limits.toml))

# the workload power of the last sign-off run, split into cells, SRAM Liberty power and the per-macro
# estimate, and then by unit
power-split:
	python3 scripts/power_split.py $(SIGNOFF_RUN) --limits $(POWER_LIMITS)

# the hold buffers of the clock tree stage by the endpoints they serve
report-hold-causes: $(STAGES)/6_cts.odb
	HOLD_TABLE=$(STAGES)/reports/hold_causes.tsv $(call layout_script,scripts/hold_causes.tcl,$(STAGES)/hold_causes.log) \
	  > /dev/null; status=$$?; grep '^hold ' $(STAGES)/hold_causes.log; exit $$status

# the base revision's record, which the INT16 revision is held to
record-locations: $(STAGES)/final.def
	python3 scripts/record_locations.py $< $(LOCATIONS)
