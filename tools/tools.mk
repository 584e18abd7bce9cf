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

# messages in the synthesis and layout logs that say a query of the constraints found nothing or that
# a constraint names nothing; the CI flow fails on any of them. Layout's timing tool: a query found no
# instance, clock, library cell, library pin, library, net, pin or port, or a constraint does nothing
# because a list is empty, a clock group or -clock is empty, or no path can end at its object.
# Synthesis: SDC-002 at a line of the constraints (a constraint failed, matched nothing or is not read).
UNMATCHED_MESSAGES := STA-(0349|0351|0354|0355|0356|0359|0361|0363|0366|0130|0391|0471|0472|0473|1551|3397|3399|3506|9730|9736)|SDC-002\] constraints/
