Clocks, resets and scan
=======================

Clocks
------

The tile has two clocks, both brought in as ports on the north edge. ``clk``
runs every unit but the AXI4-Lite front end. ``lite_clk`` is divided from the
same source outside the tile, and its rising edges coincide with every other
rising edge of ``clk``. The bridge and the tile share the divided clock, so
the AXI4-Lite ports are timed against ``lite_clk`` itself. There are no
asynchronous clocks.

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 46

   * - clock
     - func
     - shift
     - drives
   * - ``clk``
     - 1.176 ns (850 MHz)
     - 10 ns (100 MHz)
     - the core, both streams and ``irq``, scan chains 0 to 14
   * - ``lite_clk``
     - 2.352 ns (425 MHz)
     - 10 ns (100 MHz)
     - ``lite_slave``, scan chain 15

The two clocks are timed together, with no clock groups and no synchronizers
between them. Which ``clk`` edge coincides with a ``lite_clk`` edge is not
known to the design. Every transfer between the domains is therefore correct
for either phase. Transfers use a four-phase level handshake. The front end
raises ``lite_req`` with an access, the register file performs it and raises
``core_ack`` with the response, the front end completes the AXI4-Lite response
and drops ``lite_req``, and the register file then drops ``core_ack``. Because
each side holds its level until it sees the other side's, the phase does not
matter.

Timing is closed with 35 ps of setup and 10 ps of hold uncertainty on both
clocks, 5% early and late derates on cells and nets, and 10% on the SRAM
macros, whose timing view is typical only. Setup is checked at the slow corner
(SS, 0.63 V, 100 C) and hold at the slow and fast corners. LVT is the main cell
flavour, and SLVT is used on critical paths for at most 35% of the cells.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - mode
     - ``scan_en``
     - use
   * - func
     - 0
     - normal operation at the periods above
   * - shift
     - 1
     - the tester drives both clock ports at 100 MHz with aligned edges and
       shifts all 16 chains

``scan_en`` drives the scan enable of every scan flop and the test enable of
each clock gate, which keeps all gated registers clocked while the chains
shift. Functional mode holds it at 0 by case analysis. Shift mode times it as
an input within the shift budget of the scan ports (0 to 4.0 ns of the 10 ns
period, against the mean clock arrival of either clock), so that its paths to
every scan-enable and test-enable pin are checked for setup and hold, and it
must settle between the last shift edge and the capture edge. The flow repairs
those paths in shift mode with the rest, and ``make report-scan-enable`` gives
their worst setup slack at SS, worst hold slack at FF and the worst slew over
the ``scan_en`` tree in each mode.

Resets
------

Each domain has its own active-low reset port. ``rst_n`` resets the core and
both stream links, and ``lite_rst_n`` the whole AXI4-Lite link. ``lite_rst_n``
must be asserted together with the bridge's reset, as AXI requires, and
``rst_n`` together with the reset of the stream partners. Each port is sampled
by a two-flop synchronizer (``sync_2ff``, instances ``u_sync_rst`` in ``clk``
and ``u_sync_lite_rst`` in ``lite_clk``). Because ASAP7 scan flops have no
reset pin, each register that needs a reset uses a synchronous reset, and the
synchronizers are scan flops too.

The lite reset is the synchronizer's output, inverted (``lite_rst``). It takes
effect two ``lite_clk`` cycles after ``lite_rst_n`` falls and ends two cycles
after it rises.

The core reset passes two more ``clk`` registers after its synchronizer, so
that the ``lite_clk`` side learns of it one or two ``clk`` cycles ahead and can
close the AXI4-Lite readies before the register file behind them is reset.
The synchronizer's inverted output is the reset request. The ``lite_clk`` side
samples the request ORed with its first delayed copy (``core_reset_early``),
which is high for at least two ``clk`` cycles for every request, so every
pulse is seen whatever the phase. The second delayed copy is the core reset
(``core_rst``). Counting ``clk`` edges from the first one at which ``rst_n`` is
sampled low (edge 0), the sequence is:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - edge
     - event
   * - 0
     - the synchronizer's first stage takes the low port
   * - 1
     - the reset request rises, and with it ``core_reset_early``
   * - 2 or 3
     - the first ``lite_clk`` edge from here on registers ``core_reset_early``,
       and ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` fall
   * - 3
     - ``core_rst`` rises, and the core's registers take their reset values
       at edge 4, four cycles after the port fell
   * - r + 1
     - the reset request falls, r being the edge at which ``rst_n`` is first
       sampled high again
   * - r + 3
     - ``core_rst`` falls. Edge r + 4 is the first at which the core leaves its
       reset values, four cycles after the port rose
   * - r + 3 or r + 4
     - the first ``lite_clk`` edge from r + 3 on registers ``core_reset_early``
       low, and the readies rise

The readies are therefore low in every ``lite_clk`` cycle that has ``core_rst``
active in either of its ``clk`` cycles, and high again from the first
``lite_clk`` cycle after the core reset has ended. A request that is sampled
for k ``clk`` cycles gives a core reset of k cycles, and the readies are low in
exactly the ``lite_clk`` cycles that overlap it, k to k + 2 ``clk`` cycles. The readies are driven
by ``lite_clk`` registers alone, as the 1,180 ps port budget needs.

Each reset port must be held low for at least four cycles of its own clock.
A shorter pulse that the synchronizer catches still resets its whole domain,
with the readies low throughout, and an AXI4-Lite access that meets it follows
the same rules in the Interface document. The reset ports are asynchronous
inputs. Their wire to the synchronizer's first stage is bounded to half a
``clk`` period (588 ps) and has no hold check, because that stage may go
metastable in any case.

Every ready and valid at a port is ANDed with the inverse of its domain's
synchronized reset at the port, not only cleared by it a cycle later. The
AXI4-Lite readies are also held low through a core reset, as given above,
because the register file behind them is in the core's domain. No port
therefore accepts a transfer while the logic behind it is in reset. The
``lite_clk`` side learns of a core reset through ``core_reset_early``, and the
``clk`` side of a lite reset through ``lite_rst``, both over timed paths. The
AXI4-Lite responses are held in ``lite_clk`` registers, which a core reset
does not clear. A response is raised during a core reset only for an answer
that the register file gave before its reset, and a response already offered
is kept until it is taken, as AXI requires. Either reset
clears both sides of the handshake.

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - state
     - ``rst_n`` alone
     - ``lite_rst_n`` alone
   * - descriptor queue
     - emptied
     - kept
   * - groups and frames in flight
     - discarded, both groups FREE, the next compute descriptor uses group 0
     - kept
   * - twiddle and coefficient tables
     - not cleared, but undefined until loaded again
     - kept
   * - registers and ``irq``
     - reset values, ``irq`` low
     - kept
   * - stream ports
     - ``s_axis_tready`` and ``m_axis_tvalid`` low
     - running
   * - AXI4-Lite ports
     - new accesses wait with their readies low, and an access in flight is
       answered with SLVERR unless its answer had already reached the front end
     - every ready and valid low, and an access in flight loses its response
   * - handshake between the domains
     - cleared on both sides
     - cleared on both sides

The outcome of every access and stream transfer that meets a reset is given in
the Interface document, section Resets and the ports.

Clock gating
------------

Clock gates are ASAP7 integrated clock gates behind the ``clock_gate`` wrapper,
with their test enable tied to ``scan_en``. They gate the element pipeline, the
operand store and each of its hold registers, the descriptor queue entries,
the bank interface registers, the read data registers of the four engine
ports and each SRAM macro, and synthesis infers more where a register bank
has a common enable.

Every SRAM macro has a clock gate of its own in its wrapper. The gate's enable
is the macro's chip enable, which comes straight from a register of the bank
interface (``ce_q`` of a sample bank, ``twiddle_ce_q`` or ``coef_ce_q``). The
gate's latch is open while ``clk`` is low, so the rising edge that ends a cycle
reaches the macro exactly when the enable is high in that cycle, which is the
edge at which the macro samples its inputs with the enable high. Edges at which
the macro would sample the enable low, and so do nothing, are held back. No
other signal opens the gate in functional operation.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - condition
     - edges that reach the macro
   * - ``scan_en`` low, enable high in the cycle
     - the edge at the end of the cycle, which performs the access
   * - ``scan_en`` low, enable low
     - none, and the read data holds its last value
   * - core reset
     - the bank interface registers clear the enables at the first ``clk``
       edge of the reset, so the gates close from the next cycle on until the
       first access after the reset
   * - ``scan_en`` high (shift)
     - every edge, as before gating. The macro samples whatever the chains
       shift through its enable, write enable and address, so its contents
       are not kept across scan.

An assertion in each SRAM wrapper checks at every falling edge of ``clk`` that
the macro saw a rising edge in the cycle exactly when its enable or ``scan_en``
was high at the cycle's rising edge.

Scan
----

Every flop is a scan flop in one of 16 chains, and each chain is on a single
clock. Chains 0 to 14 hold the ``clk`` registers with balanced lengths, and
chain 15 holds the ``lite_clk`` registers. The chains are stitched by location
after the first global placement, which fixes each chain's registers. Once the
clock tree is built, each chain is stitched again in a new order. The
registers of one leaf buffer of the tree follow each other, nearest first,
and the chain then moves to the nearest register left, preferring one on a
leaf that is clocked no later whenever it lies within 20 um more, because a
scan link into a later leaf needs hold buffers. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``. The SRAM macros are not scanned. No chain ends on a
synchronizer's first stage, so that stage drives nothing but the second stage
and the next scan input, never a port.

Clock tree
----------

Each clock has one tree from its north pin, and the ``lite_clk`` tree is
balanced to the ``clk`` tree at the registers where the two domains meet. Each
SRAM's clock gate stands beside the macro's clock pin, and the macro's clock
is built into the register tree with a requested skew of -90 ps at SS. The
tree builder works at SS, and the lead binds at FF, where delays are about two
thirds, so the SRAM clock pins arrive about 50 ps at FF before the mean clock
of the flops that drive their inputs. Buffers between gate and macro trim any
lead of more than 56 ps. On the finished layouts the leads are 45.2 to 63.0 ps at FF in
the base revision (r19) and 49.4 to 62.9 ps in the INT16 revision (r20).

Every stage from the tree on estimates wires with the kit's extraction rules,
the rules that the router's extraction and sign-off use. On the platform's
per-layer values alone the global routes read every tree 24 to 38 ps later at
SS than sign-off's extraction, and the tree stage's estimate, which prices the
trunks by their layers in either case, agreed with neither closely. The route
stage then repaired hold against skew that the finished layout does not have.
``make report-clock-arrivals`` gives each tree's mean, least and latest
arrival at the tree stage, on the global routes and on the finished layout. The lead covers the SRAMs' hold at the fast corner without hold
buffers, as derived below. Hold buffers that remain are counted
at the first clock tree and placed in the pin channels.

Margins
-------

Periods, budgets and uncertainties below are in picoseconds. Figures marked as
estimates come from the plan and are replaced by the sign-off timing check.

Between the domains
~~~~~~~~~~~~~~~~~~~

A path from a ``lite_clk`` register to a ``clk`` register is captured at the
rising ``clk`` edge that lies halfway between two ``lite_clk`` edges, and a
path from ``clk`` to ``lite_clk`` is launched at that edge. Either way the path
has one ``clk`` period, 1,176 less 35 of uncertainty. The hold check between
the domains is zero-cycle, which is why the two trees are balanced at those
registers.

SRAM inputs
~~~~~~~~~~~

The derated SRAM figures are 240 ps clock to data late and 196 early, and 50 ps
of setup and of hold at every corner. A flop launching an SRAM input at the
fast corner changes the input about 31 ps after its clock (estimate).

.. list-table::
   :header-rows: 1
   :widths: 58 21 21

   * - check
     - SRAM clock on time
     - SRAM clock 50 ps early
   * - input hold: 31 + early arrival - 50 hold - 10 uncertainty
     - -29
     - +21
   * - input setup: time left for clock to output and the write crossbar,
       1,176 - early arrival - 50 setup - 35 uncertainty
     - 1,091
     - 1,041
   * - read data setup: time left for the read crossbar and the flop's setup,
       1,176 + early arrival - 240 - 35 uncertainty
     - 901
     - 951
   * - read data hold at the capturing flop, before its own hold time:
       196 - early arrival - 10
     - 186
     - 136

With the SRAM clock on time, each of the 1,884 SRAM signal inputs would need
two or three hold buffers, about 5,000 cells (estimate) and 95 to 140 ps on the
write and address paths. Arriving 50 ps early turns the hold slack positive,
costs the write paths time that they can spare and gives the read paths the
same 50 ps. The 21 ps must also cover the on-chip variation of the two clock
branches below their common point, about 10 ps if each branch is near 100 ps
long (estimate).

Port budgets
~~~~~~~~~~~~

Each port has a budget for the delay outside the tile, counted from the mean
clock arrival at the tile's registers. The tile keeps the rest of the period,
less the uncertainty. Every input is driven by ``BUFx4_ASAP7_75t_L`` and
every output drives 5 fF. The minimum outside delay is 0 on every port.

.. list-table::
   :header-rows: 1
   :widths: 30 14 12 18 26

   * - ports
     - clock
     - period
     - outside delay
     - inside the tile
   * - ``s_axis_*``, ``m_axis_*``
     - ``clk``
     - 1,176
     - 470
     - 671
   * - ``s_axil_*``
     - ``lite_clk``
     - 2,352
     - 1,180
     - 1,137
   * - ``irq``
     - ``clk``
     - 1,176
     - 650
     - 491
   * - ``scan_in``, ``scan_out`` in func
     - chain clock
     - 1,176 or 2,352
     - 470
     - 671 or 1,847
   * - every signal port in shift
     - its own clock
     - 10,000
     - 4,000
     - 5,965

The stream budget is set by the adjacent network stop, and the AXI4-Lite budget
by the bridge across the die. The shift budget is an assumption for the tester.
The inside figure covers the register's clock to output or setup and the path
to the pin. Because the budgets count from the mean arrival, a port register
whose clock arrives late against the mean loses that skew from its own budget,
and the sign-off timing check bounds the skew of the port registers.
