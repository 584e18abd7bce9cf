term p0.m6 through a spare inverter
check: the patch equals the RTL's next state of every new register and rewired pin on 32768 random states (28884 of 131072 parts saturated)
timing-model cost of the placement: 53089 greedy, 28160 improved
clk chains after the ECO hold 375, 377, 377, 377, 376, 376, 376, 377, 377, 377, 376, 377, 377, 377, 377 flops
gates: 90 spares (AO22x1 10, AOI22x1 18, INVx2 8, NAND2x1 20, NOR2x1 24, OAI22x1 10); flip-flops: 9
distance of a gate from the mean of what it connects: median 21.9 um, largest 60.6 um (p3_nd on spare_24_nand2_0)
