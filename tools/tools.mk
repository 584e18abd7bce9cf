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

# messages of the timing tool in the synthesis and layout logs that say a query found nothing (instance,
# clock, library cell, library pin, library, net, pin, port) or that a constraint names nothing or does
# nothing because a list is empty; the CI flow fails on any of them
UNMATCHED_MESSAGES := STA-(0349|0351|0354|0355|0356|0359|0361|0363|0366|0130|0391|0471|0472|0473|1551|3397|3399|3506|9730|9736)
