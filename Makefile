BUILD ?= build
KIT ?= $(FLOW_HOME)/platforms/asap7
export BUILD KIT

include tools/tools.mk
include model/Makefile.inc
include tests/unit/fma32.mk
include tests/unit/sram_scan.mk
include tests/unit/fp32_to_int16.mk
include flow/backend.mk
include flow/handoff.mk

# physical flow, synthesis to placement

DESIGN ?= design.json
CONFIG ?= signoff/rsp_tile.toml
RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN)'))['files']))")
RTL_INCLUDE := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN)'))['inc']))")
export RTL RTL_INCLUDE

FLOW := $(BUILD)/flow
# a speed grade's build adds its own settings file (GRADE_SETTINGS)
SETTINGS := flow/settings.tcl constraints/func.sdc $(GRADE_SETTINGS)

.PHONY: synth floorplan place ci-flow equivalence early check-floorplan placement-image layout-image

synth: $(BUILD)/synth/rsp_tile.v

$(BUILD)/synth/rsp_tile.v: $(RTL) constraints/func.sdc tools/synth.tcl
	mkdir -p $(BUILD)/synth
	$(call synthesize,$(BUILD)/synth,constraints/func.sdc,$(RTL)) > $(BUILD)/synth/synth.log 2>&1 || (tail -20 $(BUILD)/synth/synth.log; exit 1)
	tclsh scripts/cells_by_unit.tcl $@ > $(BUILD)/synth/cells_by_unit.rpt

flow/pin_order.tcl: $(wildcard doc/interface.rst) scripts/make_pin_order.tcl
	tclsh scripts/make_pin_order.tcl doc/interface.rst $@

floorplan: $(FLOW)/3_pdn.odb

$(FLOW)/1_floorplan.odb: $(BUILD)/synth/rsp_tile.v flow/floorplan.tcl flow/macros.tcl $(SETTINGS)
	mkdir -p $(FLOW)
	$(call layout,floorplan)

$(FLOW)/2_pins.odb: $(FLOW)/1_floorplan.odb flow/pins.tcl flow/pin_order.tcl $(SETTINGS)
	$(call layout,pins)

$(FLOW)/3_pdn.odb: $(FLOW)/2_pins.odb flow/pdn.tcl $(SETTINGS)
	$(call layout,pdn)

$(FLOW)/4_scan.odb: $(FLOW)/3_pdn.odb flow/scan.tcl $(SETTINGS)
	$(call layout,scan)

place: $(FLOW)/5_place.def

$(FLOW)/5_place.def: $(FLOW)/4_scan.odb flow/place.tcl $(SETTINGS)
	$(call layout,place)
	tclsh scripts/cells_by_unit.tcl $(FLOW)/5_place.v > $(FLOW)/reports/place_cells_by_unit.rpt

# the flow that CI runs fails on unconstrained endpoints, constraints that match nothing (any message
# of UNMATCHED_MESSAGES in the synthesis and layout logs, the shift mode's constraints read on the
# placed database as well), illegal macros and unconnected supplies, and ends with the floorplan check;
# a log that is missing or can't be read fails the step too
ci-flow: $(FLOW)/5_place.def
	$(call layout,read_modes)
	grep -E '$(UNMATCHED_MESSAGES)' $(BUILD)/synth/synth.log $(FLOW)/*.log; test $$? -eq 1
	grep -q '^0 unconstrained endpoints' $(FLOW)/reports/place_constrained.rpt
	$(MAKE) check-floorplan

check-floorplan: $(FLOW)/5_place.def
	openroad -no_splash -exit scripts/check_floorplan.tcl

equivalence: $(FLOW)/5_place.def
	$(call prove,$(FLOW)/5_place.v,$(BUILD)/synth/stages,$(BUILD)/equiv)

early: $(FLOW)/5_place.def
	signoff run $(CONFIG) $(SIGNOFF_JOBS) --early $(FLOW)/5_place.def

placement-image: doc/images/placement.png

layout-image: doc/images/layout.png

doc/images/layout.png: $(FLOW)/final.def flow/layout_image.tcl
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/layout_image.tcl
	convert $(FLOW)/layout.png -colors 16 -strip $@

doc/images/placement.png: $(FLOW)/5_place.def flow/image.tcl
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl
	convert $(FLOW)/placement.png -colors 8 -strip $@

# INT16 revision: the patch in eco/ applied to a copy of the frozen RTL and testbench, then the same
# flow and checks in a build folder of its own, from the base floorplan

INT16_BUILD := $(BUILD)/int16
INT16_SOURCE := $(INT16_BUILD)/src
INT16_MAKE := UTILIZATION=0.55 ECO_PARASITICS=build/signoff/rsp_tile_int16/parasitics $(MAKE) DESIGN=eco/design.json BUILD=$(INT16_BUILD) CONFIG=signoff/rsp_tile_int16.toml

# files that the patch leaves as they were keep their dates, so a testbench change does not redo the layout
$(INT16_SOURCE)/applied: eco/int16.patch $(wildcard rtl/*.v rtl/*.vh rtl/models/*.v tb/*.sv)
	rm -rf $(INT16_BUILD)/patched
	mkdir -p $(INT16_BUILD)/patched $(INT16_SOURCE)
	cp -r rtl tb $(INT16_BUILD)/patched/
	patch -p1 -s -d $(INT16_BUILD)/patched < eco/int16.patch
	rsync -rc --delete --exclude applied $(INT16_BUILD)/patched/ $(INT16_SOURCE)/
	touch $@

int16-source: $(INT16_SOURCE)/applied

# sign-off compares the layout with the base revision's, so the base is built first, and the
# revision's last slew faults are closed by an ECO round ahead of it
int16-signoff: $(INT16_SOURCE)/applied finish
	$(INT16_MAKE) eco-signoff

int16-%: $(INT16_SOURCE)/applied
	$(INT16_MAKE) $*

int16-layout-image: doc/images/layout_int16.png

doc/images/layout_int16.png: $(INT16_BUILD)/flow/final.def flow/layout_image.tcl
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen BUILD=$(INT16_BUILD) openroad -no_splash -exit flow/layout_image.tcl
	convert $(INT16_BUILD)/flow/layout.png -colors 16 -strip $@

# INT16 ECO1 revision: the SATURATED patch applied after the INT16 patch, on a copy of the frozen RTL
# and testbench, to be made in metal on the INT16 revision's layout

ECO1_BUILD := $(BUILD)/int16_eco1
ECO1_SOURCE := $(ECO1_BUILD)/src
ECO1_CONFIG := signoff/rsp_tile_int16_eco1.toml

$(ECO1_SOURCE)/applied: eco/int16.patch eco/saturation.patch $(wildcard rtl/*.v rtl/*.vh rtl/models/*.v tb/*.sv)
	rm -rf $(ECO1_BUILD)/patched
	mkdir -p $(ECO1_BUILD)/patched $(ECO1_SOURCE)
	cp -r rtl tb $(ECO1_BUILD)/patched/
	patch -p1 -s -d $(ECO1_BUILD)/patched < eco/int16.patch
	patch -p1 -s -d $(ECO1_BUILD)/patched < eco/saturation.patch
	rsync -rc --delete --exclude applied $(ECO1_BUILD)/patched/ $(ECO1_SOURCE)/
	touch $@

$(ECO1_SOURCE)/rtl/fp32_to_int16.v: $(ECO1_SOURCE)/applied

eco1-source: $(ECO1_SOURCE)/applied

# the resynthesized netlist of the changed RTL, which the ECO's sign-off compares the layout with
eco1-synth: $(ECO1_SOURCE)/applied
	$(MAKE) DESIGN=eco/design_eco1.json BUILD=$(ECO1_BUILD) synth

eco1-function: $(ECO1_SOURCE)/applied
	signoff run $(ECO1_CONFIG) $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out $(ECO1_BUILD)/signoff/function

# the change in metal: the patch on the INT16 layout's spare cells (eco/eco1_patch.tcl, generated by
# scripts/eco1_patch.py and committed), the ECO stage on the INT16 revision's final database after its
# own ECO round, then the final files as every revision has them
ECO1_FLOW := $(ECO1_BUILD)/flow
ECO1_START := $(INT16_BUILD)/flow/final.odb
# the placement improvement's seed of the committed patch, the best at placement estimates of the seeds tried
ECO1_SEED := 113
ECO1_MAKE := $(MAKE) DESIGN=eco/design_eco1.json BUILD=$(ECO1_BUILD) CONFIG=$(ECO1_CONFIG) \
  -o $(ECO1_FLOW)/final.def -o $(ECO1_FLOW)/final.gds -o $(ECO1_BUILD)/synth/rsp_tile.v

.PHONY: int16-layout eco1-patch eco1-layout eco1-signoff eco1-own-checks eco1-handoff eco1-change-note

# the INT16 revision's layout as it is signed off, after its ECO round, made here only if it is missing
int16-layout: $(INT16_SOURCE)/applied finish
	$(INT16_MAKE) $(INT16_BUILD)/flow/eco.done

$(INT16_BUILD)/flow/eco.done:
	$(MAKE) int16-layout

# the patch again from the INT16 layout: the terms' nets, their timing, and the spares
eco1-patch: $(INT16_BUILD)/flow/eco.done
	mkdir -p $(ECO1_FLOW)
	python3 scripts/eco1_patch.py --netlist $(INT16_BUILD)/flow/final.v --def $(INT16_BUILD)/flow/final.def --kit $(KIT) \
	  --out $(ECO1_FLOW)/eco1_patch.tcl --report $(ECO1_FLOW)/eco1_patch.rpt --list-taps $(ECO1_FLOW)/taps.txt
	ECO1_START=$(ECO1_START) ECO1_TAPS=$(ECO1_FLOW)/taps.txt ECO1_TAP_TABLE=$(ECO1_FLOW)/taps.tsv \
	  $(call layout_script,scripts/eco1_tap_timing.tcl,$(ECO1_FLOW)/taps.log) > /dev/null
	python3 scripts/eco1_patch.py --netlist $(INT16_BUILD)/flow/final.v --def $(INT16_BUILD)/flow/final.def --kit $(KIT) \
	  --tap-table $(ECO1_FLOW)/taps.tsv --seed $(ECO1_SEED) --out eco/eco1_patch.tcl --report eco/eco1_patch.rpt

eco1-layout: $(ECO1_FLOW)/final.gds

$(ECO1_FLOW)/9_eco1.odb: $(INT16_BUILD)/flow/eco.done eco/eco1_patch.tcl flow/eco1.tcl $(BACKEND_SETTINGS)
	mkdir -p $(ECO1_FLOW)
	BUILD=$(ECO1_BUILD) ECO1_START=$(ECO1_START) ECO1_PATCH=eco/eco1_patch.tcl \
	  $(call layout_script,flow/eco1.tcl,$(ECO1_FLOW)/eco1.log) > /dev/null || (tail -20 $(ECO1_FLOW)/eco1.log; exit 1)

$(ECO1_FLOW)/final.def: $(ECO1_FLOW)/9_eco1.odb flow/finish.tcl
	BUILD=$(ECO1_BUILD) FINISH_STAGE=9_eco1 $(call layout_script,flow/finish.tcl,$(ECO1_FLOW)/finish.log) > /dev/null

$(ECO1_FLOW)/final.gds: $(ECO1_FLOW)/final.def flow/stream_gds.py
	klayout -zz -r flow/stream_gds.py -rd def_file=$< -rd tech_file=$(KIT)/KLayout/asap7.lyt \
	  -rd lef_files="$(GDS_LEFS)" -rd gds_files="$(GDS_CELLS)" -rd allow_empty='$(GDS_EMPTY)' -rd out_file=$@ \
	  > $(ECO1_FLOW)/gds.log 2>&1 || (tail -20 $(ECO1_FLOW)/gds.log; exit 1)

# sign-off of the ECO revision against the resynthesized netlist of its RTL; the own checks run whatever
# the verdict, and the target fails if either does
eco1-signoff: $(ECO1_FLOW)/final.gds eco1-synth
	signoff run $(ECO1_CONFIG) $(SIGNOFF_ARGS); verdict=$$?; $(MAKE) eco1-own-checks && exit $$verdict

eco1-own-checks:
	$(ECO1_MAKE) own-checks
	KIT=$(KIT) BUILD=$(ECO1_BUILD) UTILIZATION=0.55 CHECK_DEF=$(ECO1_FLOW)/final.def openroad -no_splash -exit scripts/check_floorplan.tcl

eco1-handoff:
	$(ECO1_MAKE) views handoff

# the change note, from the patch, both layouts and both revisions' last sign-off runs
ECO1_NOTE_RUNS ?= --before-run r20 --after-run r23
eco1-change-note:
	python3 scripts/eco1_change_note.py --patch eco/eco1_patch.tcl --start-def $(INT16_BUILD)/flow/final.def \
	  --eco-def $(ECO1_FLOW)/final.def --nets $(ECO1_FLOW)/reports/eco1_nets.txt \
	  --before build/signoff/rsp_tile_int16/report.json --after build/signoff/rsp_tile_int16_eco1/report.json \
	  --out doc/eco1_change_note.rst $(ECO1_NOTE_RUNS)

# 1.0 GHz speed grade of the INT16 revision: the INT16 and SATURATED patches, then the grade's own RTL
# patches (eco/int16_1g_*.patch, in name order), applied to a copy of the frozen RTL and testbench; the
# same flow in a build folder of its own at a clk period of 1000 ps, with the grade's settings in
# flow/grade_1g.tcl, from the INT16 revision's floorplan

G1_BUILD := $(BUILD)/int16_1g
G1_SOURCE := $(G1_BUILD)/src
G1_CONFIG := signoff/rsp_tile_int16_1g.toml
G1_PATCHES := $(sort $(wildcard eco/int16_1g_*.patch))
G1_MAKE := CLK_PERIOD_PS=1000 GRADE_SETTINGS=flow/grade_1g.tcl UTILIZATION=0.55 \
  $(MAKE) DESIGN=eco/design_int16_1g.json BUILD=$(G1_BUILD) CONFIG=$(G1_CONFIG)

$(G1_SOURCE)/applied: eco/int16.patch eco/saturation.patch $(G1_PATCHES) $(wildcard rtl/*.v rtl/*.vh rtl/models/*.v tb/*.sv)
	rm -rf $(G1_BUILD)/patched
	mkdir -p $(G1_BUILD)/patched $(G1_SOURCE)
	cp -r rtl tb $(G1_BUILD)/patched/
	patch -p1 -s -d $(G1_BUILD)/patched < eco/int16.patch
	patch -p1 -s -d $(G1_BUILD)/patched < eco/saturation.patch
	for p in $(G1_PATCHES); do patch -p1 -s -d $(G1_BUILD)/patched < $$p || exit 1; done
	rsync -rc --delete --exclude applied $(G1_BUILD)/patched/ $(G1_SOURCE)/
	touch $@

.PHONY: int16-1g-source int16-1g-layout int16-1g-signoff int16-1g-function int16-1g-layout-image int16-1g-own-checks \
  int16-1g-path-classes

int16-1g-source: $(G1_SOURCE)/applied

# the grade's layout after its ECO round
int16-1g-layout: $(G1_SOURCE)/applied
	$(G1_MAKE) $(G1_BUILD)/flow/eco.done

# sign-off compares the layout with the INT16 revision's, so that layout is built first
int16-1g-signoff: $(G1_SOURCE)/applied int16-layout
	$(G1_MAKE) eco-signoff

# the own checks on the grade's layout, the floorplan check on its final DEF among them
int16-1g-own-checks: $(G1_SOURCE)/applied
	$(G1_MAKE) own-checks
	KIT=$(KIT) BUILD=$(G1_BUILD) UTILIZATION=0.55 CHECK_DEF=$(G1_BUILD)/flow/final.def openroad -no_splash -exit scripts/check_floorplan.tcl

# worst setup slack at SS by class of path and by unit: at placement, on the tree database's global
# route before its repair, and on the final layout at sign-off's extraction once it has run
int16-1g-path-classes: $(G1_SOURCE)/applied
	$(G1_MAKE) report-path-classes

int16-1g-function: $(G1_SOURCE)/applied
	signoff run $(G1_CONFIG) --only lock,design,bench,mutants,coverage --out $(G1_BUILD)/signoff/function

# any other step of the flow or its checks in the grade's build: int16-1g-place, int16-1g-early and so on
int16-1g-%: $(G1_SOURCE)/applied
	$(G1_MAKE) $*

int16-1g-layout-image: doc/images/layout_int16_1g.png

doc/images/layout_int16_1g.png: $(G1_BUILD)/flow/final.def flow/layout_image.tcl
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen BUILD=$(G1_BUILD) openroad -no_splash -exit flow/layout_image.tcl
	convert $(G1_BUILD)/flow/layout.png -colors 16 -strip $@

# 1.2 GHz speed grade of the INT16 revision: the INT16 and SATURATED patches, then the grade's own RTL
# patches (eco/int16_1200mhz_*.patch, in name order), applied to a copy of the frozen RTL and testbench;
# the same flow in a build folder of its own at a clk period of 833 ps, with the grade's settings in
# flow/grade_1200mhz.tcl, from the INT16 revision's floorplan

G12_BUILD := $(BUILD)/int16_1200mhz
G12_SOURCE := $(G12_BUILD)/src
G12_CONFIG := signoff/rsp_tile_int16_1200mhz.toml
G12_PATCHES := $(sort $(wildcard eco/int16_1200mhz_*.patch))
# the floorplan check holds the netlist within 1 point of UTILIZATION: 55% for the INT16 revision, and 56%
# for this grade, whose netlist synthesis at 833 ps makes larger (56.24% in r28)
G12_MAKE := CLK_PERIOD_PS=833 GRADE_SETTINGS=flow/grade_1200mhz.tcl GRADE_SCRIPTS=flow/vt_recovery.tcl UTILIZATION=0.56 \
  $(MAKE) DESIGN=eco/design_int16_1200mhz.json BUILD=$(G12_BUILD) CONFIG=$(G12_CONFIG)

$(G12_SOURCE)/applied: eco/int16.patch eco/saturation.patch $(G12_PATCHES) $(wildcard rtl/*.v rtl/*.vh rtl/models/*.v tb/*.sv)
	rm -rf $(G12_BUILD)/patched
	mkdir -p $(G12_BUILD)/patched $(G12_SOURCE)
	cp -r rtl tb $(G12_BUILD)/patched/
	patch -p1 -s -d $(G12_BUILD)/patched < eco/int16.patch
	patch -p1 -s -d $(G12_BUILD)/patched < eco/saturation.patch
	for p in $(G12_PATCHES); do patch -p1 -s -d $(G12_BUILD)/patched < $$p || exit 1; done
	rsync -rc --delete --exclude applied $(G12_BUILD)/patched/ $(G12_SOURCE)/
	touch $@

.PHONY: int16-1200mhz-source int16-1200mhz-layout int16-1200mhz-signoff int16-1200mhz-function \
  int16-1200mhz-layout-image int16-1200mhz-own-checks int16-1200mhz-path-classes int16-1200mhz-fma32

int16-1200mhz-source: $(G12_SOURCE)/applied

# the grade's layout after its ECO round
int16-1200mhz-layout: $(G12_SOURCE)/applied
	$(G12_MAKE) $(G12_BUILD)/flow/eco.done

# sign-off compares the layout with the INT16 revision's, so that layout is built first
int16-1200mhz-signoff: $(G12_SOURCE)/applied int16-layout
	$(G12_MAKE) eco-signoff

# the own checks on the grade's layout, the floorplan check on its final DEF among them
int16-1200mhz-own-checks: $(G12_SOURCE)/applied
	$(G12_MAKE) own-checks
	KIT=$(KIT) BUILD=$(G12_BUILD) UTILIZATION=0.56 CHECK_DEF=$(G12_BUILD)/flow/final.def openroad -no_splash -exit scripts/check_floorplan.tcl

# worst setup slack at SS by class of path and by unit: at placement, on the tree database's global
# route before its repair, and on the final layout at sign-off's extraction once it has run
int16-1200mhz-path-classes: $(G12_SOURCE)/applied
	$(G12_MAKE) report-path-classes

int16-1200mhz-function: $(G12_SOURCE)/applied
	signoff run $(G12_CONFIG) --only lock,design,bench,mutants,coverage --out $(G12_BUILD)/signoff/function

# the element's unit bench on the grade's RTL, and the grade's element against the frozen one
int16-1200mhz-fma32: $(G12_SOURCE)/applied
	$(MAKE) fma32-test-sim fma32-test-verilator BUILD=$(G12_BUILD) FMA32_SOURCES="$(G12_SOURCE)/rtl/fma32.v tests/unit/fma32_tb.sv"
	$(MAKE) fma32-compare BUILD=$(G12_BUILD) FMA32_COMPARE_RTL=$(G12_SOURCE)/rtl/fma32.v

# any other step of the flow or its checks in the grade's build: int16-1200mhz-place, int16-1200mhz-early
# and so on
int16-1200mhz-%: $(G12_SOURCE)/applied
	$(G12_MAKE) $*

int16-1200mhz-layout-image: doc/images/layout_int16_1200mhz.png

doc/images/layout_int16_1200mhz.png: $(G12_BUILD)/flow/final.def flow/layout_image.tcl
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen BUILD=$(G12_BUILD) openroad -no_splash -exit flow/layout_image.tcl
	convert $(G12_BUILD)/flow/layout.png -colors 16 -strip $@

# continuous integration: every step runs, and the last line counts them. Steps that share a build
# folder form a chain and run in turn, and the chains run side by side. The number ahead of a chain is
# the cores that each of its steps takes (threads of synthesis, layout and equivalence, and sign-off's
# -j), and the chains' numbers add up to the machine's 15. The INT16 chain is the longest, so it has 5.
# The unit tests take half a minute on one core, so they run ahead of the function checks.

CI_CHAINS := \
  2:model-test,fma32-test,sram-scan-test,sram-scan-test-bad,function \
  2:ci-flow,equivalence,early \
  5:int16-function,int16-ci-flow,int16-equivalence,int16-early \
  2:eco1-function,fp32-to-int16-test \
  2:int16-1g-ci-flow,int16-1g-equivalence,int16-1g-early \
  2:int16-1200mhz-ci-flow,int16-1200mhz-equivalence,int16-1200mhz-early,int16-1200mhz-fma32

# sign-off chooses its own core count unless SIGNOFF_CORES is given
SIGNOFF_JOBS = $(if $(SIGNOFF_CORES),-j $(SIGNOFF_CORES))

.PHONY: ci function int16-source int16-signoff int16-layout-image eco1-source eco1-synth eco1-function

function:
	signoff run $(CONFIG) $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/function

# the pin order is brought up to date first, so that no two flows write it at once
ci: flow/pin_order.tcl
	bash scripts/run_ci.sh $(BUILD)/ci $(CI_CHAINS)
