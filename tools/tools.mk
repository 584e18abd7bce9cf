# synthesis, layout and equivalence, pinned to 8 threads each (CI gives its own counts on the command line)
SYNTH_THREADS := 8
LAYOUT_THREADS := 8
EQUIV_THREADS := 8

synthesize = SYNTH_THREADS=$(SYNTH_THREADS) gatesyn tools/synth.tcl $(1) $(2) $(3)
layout = laypnr -threads $(LAYOUT_THREADS) -no_splash -exit -log $(BUILD)/flow/$(1).log flow/$(1).tcl
prove = EQUIV_THREADS=$(EQUIV_THREADS) sh tools/equiv.sh $(1) $(2) $(3)

# simulation: four-state, one seed
run_simulator = poppy sim -f $(1) --top $(2) --seed 1 $(3)

# layout script with its own log, for stages and checks that take other names
layout_script = laypnr -threads $(LAYOUT_THREADS) -no_splash -exit -log $(2) $(1)

# gate-level simulation with the kit's cell models, without their timing
GATE_SIM := poppy sim -nospecify
