term p0.m6 through a spare inverter
check: the patch equals the RTL's next state of every new register and rewired pin on 32768 random states (28884 of 131072 parts saturated)
timing-model cost of the placement: 51306 greedy, 30993 improved
clk chains after the ECO hold 375, 377, 377, 377, 376, 376, 376, 377, 377, 377, 376, 377, 377, 377, 377 flops
gates: 94 spares (AO22x1 9, AOI22x1 14, INVx2 8, NAND2x1 23, NOR2x1 24, OAI22x1 16); flip-flops: 9
distance of a gate from the mean of what it connects: median 21.0 um, largest 68.0 um (p3_sz on spare_15_nand2_0)
