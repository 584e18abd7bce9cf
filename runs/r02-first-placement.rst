r02: first placement of the full RTL
====================================

This is the first run with every unit of the RTL present: synthesis, floorplan, pins, power grid, scan
insertion and timing-driven placement at 1,176 ps, with the SS corner, 5% derates, 10% on the SRAMs and
35 ps of setup uncertainty. Clocks are ideal. The design came out at about two thirds of the planned size.

=========================  ===========  ==============
unit                       synthesis    placement
=========================  ===========  ==============
``u_element_array``        17,350       16,872
``u_bank_xbar``            6,195        6,122
``u_addr_gen``             2,078        2,070
``u_sequencer``            1,011        1,010
``u_stream_out``           950          950
``u_twiddle_unit``         651          651
``u_ctrl_regs``            625          625
``u_stream_in``            256          255
``u_lite_slave``           237          237
bank wrappers              2,413        2,399
top level and layout       1,141        6,448
total                      32,907       37,629
flops                      5,346        5,346
=========================  ===========  ==============

The top-level row grows by 397 port buffers and about 4,600 buffers and inverters that timing-driven
placement and repair put in. The outline follows from 5,040 um2 of scan-inserted cells at 51%: a core of
198.50 x 141.75 um, which leaves a south band of about 16 um under the macro columns.

The worst paths are inside the elements::

    u_element_array.g_element[0].u_element.s2_product[0] -> .s3_leading_zeros[3]     30.5 ps
    u_element_array.g_element[1].u_element.s4_result[23] -> g_element[3].s1_shift[0]   40.2 ps

The first is the sum of the product and the aligned addend followed by the leading-zero count, all in
stage 3 of ``fma32``, about 40 levels of carry and count logic. The second starts at one element's result
register, crosses the operand network to another element, and runs through that element's exponent
difference and shift count in stage 1. Its first 160 ps go to the result bit's fan-out to the operand
multiplexers. Both meet at placement. They are the paths to shorten in the RTL if the clock tree takes
more than about 30 ps.

The trial global route has no overflow. Its tightest area is 120% of what detailed routing can fill, in
the centre strip just south of the twiddle banks, where the element array is densest, and 5.4% of the die
is above 100%.

==============  ==========  =====  ========  ===========  =======  ===================================
stage reached   WNS         TNS    hold      GR overflow  DRC      area
==============  ==========  =====  ========  ===========  =======  ===================================
placement       +30.5 ps    0      +6.3 ps   0            not run  core 28,138 um2, 51.0% (56.0% placed)
==============  ==========  =====  ========  ===========  =======  ===================================

SLVT cells are 8.0% of the placed cells. The 16 chains hold 349 to 351 clk flops each, and 100 lite_clk flops
in chain 15. The floorplan check passed, the equivalence check proved the placed netlist equal to the RTL, and the early
sign-off run passed its lock, placement, exceptions, constrained and sdc checks. Hold is read with ideal
clocks and means little before the clock tree.
