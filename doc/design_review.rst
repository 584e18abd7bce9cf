Design review
=============

The plan was reviewed before design work by reviewers who had taken no part in
it and had only the requirements and the plan. They worked concrete cases
through it and recomputed its budgets. Every finding below was shown with a
failing case, and the plan was fixed before the RTL was written. The runs named
in the last column are the top-level testbench runs in ``tb/``, the assertions
in the bank crossbar, the schedule generator ``model/schedule.py`` and the
layout and sign-off runs.

A second review of the plan, after the RTL freeze, worked three more cases
through it (R11 to R13). Each held for the plan as written, and the frozen
design already handled each, so none changed the RTL. Each now has a directed
test or proof, and the specification states the rule.

A review of the signed-off design found R14, where the frozen RTL departed
from the requirement that no port accepts a transfer while the logic behind
it is in reset. It was the first change of the RTL after the freeze at commit
``d6541d4``, made at commit ``6220d65``. The power of release 1.0 then gave
R15, whose fix gates each SRAM macro's clock. A review of the SATURATED change
of the INT16 ECO1 revision, of the spare plan and of the method for making the
change in metal found R16 to R21. A review of the element change of the
1.2 GHz grade, which reads the patch and the specification, gave R22.

.. list-table::
   :header-rows: 1
   :widths: 5 31 10 32 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Groups swapped only when the next compute descriptor started, and the
       streams reached only the group not computing. One FFT on an idle tile
       was computed and never sent, and a DMA that sends frame k+1 only after
       output k deadlocked.
     - breaks function
     - Each group has its own state and unloads as soon as its kernel
       completes. ``stream_in`` and ``stream_out`` are steered separately. The
       throughput figure is the steady-state interval between completions.
     - ``flow_control`` (one FFT on an idle tile, a DMA that waits for each
       output, back-to-back then idle), ``workload`` (intervals)
   * - R2
     - A registered ready stayed high into the first reset edge, so a write
       accepted as ``lite_rst_n`` fell got no response. A DESC_PUSH held
       across a core reset ran after release. A stream beat accepted at the
       first edge of a core reset was lost.
     - breaks function
     - ``lite_rst_n`` resets the whole link together with the bridge. Every
       port ready and valid is ANDed with the inverse of its domain's
       synchronized reset. An access in flight across a core reset completes
       with SLVERR and is never replayed, and new accesses wait. Either reset
       clears both sides of the handshake.
     - ``reset_core``, ``reset_lite`` (each reset alone, swept over two
       ``lite_clk`` periods against a write, a read and a stream beat, and an
       access in the first cycle after release)
   * - R3
     - Choosing the element count nearest 50,000 cells picks E = 5 or E = 3.
       E = 5 at II = 6 takes 17,628 cycles against 16,800, and E = 3 breaks the
       20-cycle loop and takes 28,892 against 28,000.
     - blocks targets
     - A count is accepted only if its generated schedule meets the loop, is
       free of bank conflicts and meets 84,000 / E. E = 3 is excluded, and
       E = 5 needs a 28-cycle period of five butterflies. If only E = 4
       qualifies, the planned size follows the measured count.
     - ``model/schedule.py`` (II, loop and cycles for each E), ``workload``
       (cycles times the built E, judged by sign-off)
   * - R4
     - Pulse compression with reference X, a load of reference Y, then pulse
       compression with Y. Y landed about 1,100 cycles into the first kernel's
       FFT, and its multiply read Y. FIR taps failed the same way.
     - breaks function
     - A table load waits until every earlier descriptor that reads the table
       has finished reading it.
     - ``table_reload``, assertion on table-bank read and write collisions
   * - R5
     - FFT and IFFT shared one stage order and the multiply used linear
       addresses. An impulse at n = 1 with a reference delaying by five
       samples gave a smeared peak of 0.64 at n = 1,029 instead of 1.0 at
       n = 6.
     - breaks function
     - The forward FFT leaves digit-reversed order, the multiply reads the
       reference at the digit-reversed index, and the IFFT runs in the
       transposed order to natural output.
     - ``pulse`` (2,048, 1,024 and 512 points), ``model/schedule.py`` (both
       stage orders)
   * - R6
     - With the stream format in a register, an FP32 FFT followed by an INT16
       FFT sent the first results as INT16. Without an output exponent, the
       FFT's gain of up to 2,048 either rounded noise to zero or saturated a
       tone above 16 LSB.
     - breaks function (INT16 revision)
     - Formats and both block exponents travel in each descriptor and are
       latched at each frame's first beat. The base revision reserves the
       fields.
     - ``errors`` (reserved fields refused), and the INT16 revision's
       ``int16`` run: alternating FP32 and INT16 descriptors under
       back-pressure and a full-scale tone with 4 LSB of noise, against the
       model
   * - R7
     - The SRAMs have a typical view only. Their derated 50 ps hold at the
       fast corner, against a launch of about 31 ps, needed two or three hold
       buffers on each of 1,884 inputs, about 5,000 cells outside the estimate.
     - costs margin
     - The derated figures are stated. SRAM clock pins hang on the register
       tree about 50 ps early. Remaining hold buffers are counted in the
       placed cells and placed in the pin channels.
     - first clock-tree run (hold buffers on SRAM inputs per channel),
       sign-off timing check
   * - R8
     - The bank interface registers had no cycle in the loop budget.
       Registered write data made the loop 20, and the permitted extra read
       register made it 21.
     - costs the loop's margin
     - The bank interface registers hold address, chip enable and write enable
       only, set up ahead. Write data is not registered at the bank.
     - assertion on the 20-cycle loop in every stage and size,
       ``model/schedule.py``
   * - R9
     - ASAP7 scan flops have no reset pin and its reset flops no scan input,
       so synchronizers with asynchronous assertion would be four flops
       outside the scan chains.
     - exception to full scan
     - Both resets are sampled by two-flop synchronizers of scan flops and act
       synchronously two cycles after the port. No chain ends on a
       synchronizer's first stage.
     - scan-target check, crossings check (reset entries for ``rst_n`` and
       ``lite_rst_n``), scan shift simulation
   * - R10
     - The sign-off cell ceiling of 100,000 admits 150,000 synthesized cells.
     - none
     - Not accepted. The ceiling of twice the planned size is deliberate,
       because synthesis settings alone move the count by half. The measured
       count is tracked against about 50,000 (54,000 for the INT16 revision).
     - cell counts of the synthesis and placement runs
   * - R11
     - A 16-point FFT loaded behind a 2,048-point FFT completes about 900
       cycles before the large frame has been sent. A group that starts
       unloading as soon as its kernel completes, with no state for a
       computed group that waits, switches the output stream in mid-frame. A
       long output stall does the same with equal sizes.
     - breaks function
     - None needed. UNLOADING holds a computed group that waits, and
       ``stream_out`` starts the groups in descriptor order, each only after
       the previous frame's last beat has been accepted.
     - ``unload_order`` (large then small, output held in mid-frame for
       longer than a kernel, long stalls), ``flow_control``
   * - R12
     - ``rst_n`` low for one ``clk`` cycle between two ``lite_clk`` edges. The
       front end never sees the core reset and keeps high a request that the
       register file had already performed, and the cleared register file
       takes it as new and performs it again with OKAY.
     - breaks function
     - None needed. The register file takes a request only after it has seen
       the request low since its reset, so a request left over from before
       the reset is answered SLVERR and not performed. The minimum reset
       width is specified, and the outcome of an access that meets a core
       reset follows from its hand-over edge.
     - ``reset_short`` (one to three cycles, both ``lite_clk`` phases),
       ``reset_core``
   * - R13
     - The bank-conflict proof covered the FFT stages only. A complex
       multiply at one sample per cycle with a read-to-write of 10 cycles
       reads sample 40 and writes sample 30 in one bank on one edge. FIR and
       correlation had no stated slots, so their conflicts would depend on
       the tap count and length.
     - breaks function
     - None needed in the RTL. The linear kernels make at most one sample
       bank access per edge: CMUL reads on even and writes on odd edges, and
       FIR and CORR read every tap of a group of four outputs before writing
       them. The specification now states the slots.
     - ``model/schedule.py`` (every length and tap count), the bank crossbar
       assertion, ``fir_corr`` (with the tap-count edges of the
       ``filter_edges`` case) and ``cmul``
   * - R14
     - The AXI4-Lite readies followed the synchronized core reset through a
       ``lite_clk`` register, so they fell up to one ``lite_clk`` cycle after
       the register file was reset, and a core reset of one ``clk`` cycle
       between two ``lite_clk`` edges never closed them. An access accepted
       in that cycle went to a register file in reset.
     - breaks a requirement
     - The core reset passes two more ``clk`` registers after its
       synchronizer, and the ``lite_clk`` side registers the reset request
       ORed with its first delayed copy. The readies are then low in every
       ``lite_clk`` cycle that has the core reset in either ``clk`` cycle,
       for every pulse and phase, and the core's reset acts four cycles
       after the port instead of two.
     - ``reset_core`` in both ``lite_clk`` phases, with an assertion at every
       ``lite_clk`` edge
   * - R15
     - Every SRAM macro took the ungated root clock. The typical view charges
       2.29 mW to each macro's clock pin at every ``clk`` edge, enabled or
       not, so the 22 macros drew 50.4 mW of internal power in the workload
       of release 1.0 (run r15), while a sample bank was enabled in 8.65% of
       the cycles, twiddle bank 0 in 39.9%, twiddle bank 1 in 2.8% and the
       coefficient banks never. About 46 mW went on clocking idle memories,
       and the workload drew 115.0 mW against the 75 mW power goal.
     - misses a target
     - Each macro's clock passes its own clock gate in the SRAM wrapper,
       enabled by the registered enable that the macro samples, with
       ``scan_en`` as test enable. The gate sits beside the macro's clock pin
       and hangs on the register tree like the macro did.
     - assertion in both SRAM wrappers in every bench run; runs r16 and r17
   * - R16
     - The flag needs about 47 gates of the spare mix (NAND2, NOR2, inverters,
       AOI22) and 9 levels for each of the four converters even when the
       converter's own terms can be taken from the routed netlist, about 210
       gates in all. Within 25 um of the converters' cells, centred at
       (128.1, 8.6) um in the INT16 layout of release 1.2, stand 3 clusters
       with 33 spare gates (77 within 50 um, 154 within 75 um). The latest
       term comes off the rounding adder, on the path into the output slots
       with 177.7 ps of setup slack at SS, and each 25 um leg of a spare adds
       about 20 ps.
     - blocks the metal-only change
     - The patch takes the converter's own terms where the routed netlist
       has them, found by simulating the netlist: value[22:8] zero, the
       clamp-or-overflow term, the neither-NaN-nor-vanish term and the
       shifter's round bit, which with value[22:8] zero stands for shift[3:0]
       all ones. Each part then needs 16 gates, one more where the layout holds
       a fraction bit only inverted, and the whole change 90 gates and 9 flops. The gates that take the clamp, and three copies of
       ``beat_saturated``, are pinned to clusters 06 to 08 beside the slot
       registers. The rest are placed by a timing model of the patch that
       keeps the load each tap adds inside the slack of the layout's own paths
       through it. A first direct mapping missed setup by 516 ps at placement
       estimates, a second by 246 ps, and the taps on the shift adder's
       outputs had slowed the converter's own paths by up to 270 ps.
     - ``make eco1-patch`` (its check against the RTL's next state); run r23,
       setup at SS +67.5 ps
   * - R17
     - Every spare but the flip-flops, and each cluster's tie net, are marked
       dont_touch, so the ECO's reconnections are refused (``ODB-0370`` and
       ``ODB-0372`` on ``spare_00_nand2_0`` of the INT16 layout).
     - blocks the metal-only change
     - The ECO clears dont_touch on each spare it uses and on that cluster's
       tie net, reconnects, and sets it again on the tie nets and on every
       spare.
     - ``flow/eco1.tcl``; run r23 (frozen, goals)
   * - R18
     - The event ``pop`` and the popped slot's flag ran without a register
       from the ``m_axis_tready`` port into ``irq_status_q[4]`` at the west
       edge, about 190 um away, with about 610 ps left after the port's
       470 ps budget and the clock latency.
     - risk to timing
     - The event is registered in ``stream_out``, so SATURATED is set at the
       edge after the one that accepts the beat (Interface, section
       Saturation flag).
     - ``+test=saturation`` with the clear meeting a new event at offsets -2
       to +2 of the event edge
   * - R19
     - The ``clk`` chains of the INT16 layout hold 375 to 377 flops, at the
       floorplan check's limit of 2 apart. Eight new flops put on the nearest
       scan links would unbalance them.
     - fails a floorplan target
     - The ECO assigns each new flop to a chain that stays within the limit:
       none on chain 3, at most one on each chain of 376, at most two on
       chain 0. The chains hold 375 to 377 flops after it.
     - ``make eco1-own-checks`` (the floorplan check and ``check-scan-shift``
       on the ECO layout), run r23
   * - R20
     - Six single changes of the converter's flag passed all bench runs,
       among them ``value[22:8]`` read as ``value[21:8]`` (-6.0 at
       ``out_exponent`` -13, -49,152, must set) and the ``~vanish`` term
       dropped (a tiny positive value that rounds to 0 must not set).
     - tests miss a fault
     - The case ``int16_saturation`` holds the parts that tell each apart,
       and a unit bench compares the converter's result and flag with the
       model on 34,959 vectors. Of the six, one (the ``~saturate`` term
       dropped) differs only for a NaN that no kernel produces, so only the
       unit bench catches it.
     - ``+test=saturation`` and ``make fp32-to-int16-test``
   * - R21
     - The Interface document had no SATURATED bit, no CAPABILITY bit 17 and
       no rule for a beat that a core reset discards.
     - specification gap
     - The document gives the bits, the edge at which SATURATED is set, the
       reset rules and the requests that meet.
     - ``+test=saturation``, with its core reset and discarded beats
   * - R22
     - The 1.2 GHz grade's element change (``eco/int16_1200mhz_fma32.patch``)
       was worked through with cancellation down to one unit
       (``fma(4ed2e6b5, bfdd579d, 4f365958)`` = ``b7800000``), a sticky
       borrow at a shift of 51 (``fma(41785729, 3c325b55, b1e5073b)`` =
       ``3e2d0533``) and a rounding carry onto biased exponent 1
       (``fma(1f15bd44, 21a8aaca, 81055035)`` = ``00800000``), and each held.
       Four single changes of the new lines passed both the element vectors
       and the random comparison bench, among them ``|`` read as ``&`` in
       ``underflow_carry``, which gives ``7f800000`` for
       ``fma(1f430b91, 210ce5af, 80b6b2a4)`` where ``00000000`` is right.
     - tests miss a fault
     - The comparison bench applies 50 directed cases ahead of its random
       ones, and kills all 61 single changes of the new lines that alter the
       result. The element vectors are locked and stay as they are. The
       change ``exponent_carry == 10'd0`` stuck at 0 cannot be killed, since
       the result path then writes the same signed zero; a SAT proof during
       the review, with the unchanged product as a free input, found the
       result equal for every operand.
     - ``make int16-1200mhz-fma32`` (element vectors and comparison bench),
       and the sign-off bench, mutants and coverage on the grade's RTL
