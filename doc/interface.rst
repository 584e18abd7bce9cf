Interface
=========

The tile has three interfaces for its data and control: an AXI4-Lite slave for
the registers on ``lite_clk``, an AXI4-Stream slave for input frames and an
AXI4-Stream master for output frames, both on ``clk``. The level interrupt
``irq`` is driven by a ``clk`` register. Every port is sampled or launched on
the rising edge of its clock. Clocks, resets and scan ports are described in
Clocks, resets and scan.

Ports
-----

The table lists the ports in pin order. The rows marked south are placed on the
south edge from west to east, and the rows marked north on the north edge from
west to east. Each bus is placed least significant bit first. The clock column
names the clock that times the port in the functional mode. For the scan ports
it is the clock of the chain (chains 0 to 14 on ``clk``, chain 15 on
``lite_clk``).

==============  =========  =====  ============  =====  ===========================================================
port            direction  width  clock         edge   description
==============  =========  =====  ============  =====  ===========================================================
s_axil_awaddr   input      12     lite_clk      south  write address, byte address with bits 1:0 ignored
s_axil_awvalid  input      1      lite_clk      south  write address valid
s_axil_awready  output     1      lite_clk      south  write address ready
s_axil_wdata    input      32     lite_clk      south  write data
s_axil_wstrb    input      4      lite_clk      south  write byte strobes
s_axil_wvalid   input      1      lite_clk      south  write data valid
s_axil_wready   output     1      lite_clk      south  write data ready
s_axil_bresp    output     2      lite_clk      south  write response, OKAY (0) or SLVERR (2)
s_axil_bvalid   output     1      lite_clk      south  write response valid
s_axil_bready   input      1      lite_clk      south  write response ready
s_axil_araddr   input      12     lite_clk      south  read address, byte address with bits 1:0 ignored
s_axil_arvalid  input      1      lite_clk      south  read address valid
s_axil_arready  output     1      lite_clk      south  read address ready
s_axil_rdata    output     32     lite_clk      south  read data
s_axil_rresp    output     2      lite_clk      south  read response, OKAY (0) or SLVERR (2)
s_axil_rvalid   output     1      lite_clk      south  read data valid
s_axil_rready   input      1      lite_clk      south  read data ready
s_axis_tdata    input      128    clk           south  input stream data, two complex samples per beat
s_axis_tvalid   input      1      clk           south  input stream valid
s_axis_tready   output     1      clk           south  input stream ready, high only while a frame is being taken
s_axis_tlast    input      1      clk           south  input stream last beat of a frame, checked against the descriptor
m_axis_tdata    output     128    clk           south  output stream data, two complex samples per beat
m_axis_tvalid   output     1      clk           south  output stream valid
m_axis_tready   input      1      clk           south  output stream ready
m_axis_tlast    output     1      clk           south  output stream last beat of each output frame
irq             output     1      clk           south  interrupt, level, active high
clk             input      1      none          north  core clock, 850 MHz
lite_clk        input      1      none          north  AXI4-Lite clock, 425 MHz from the same source as clk
rst_n           input      1      async         north  core and stream reset, active low
lite_rst_n      input      1      async         north  AXI4-Lite link reset, active low
scan_en         input      1      none          north  scan shift enable, 0 in the functional mode and 1 in the shift mode
scan_in         input      16     clk,lite_clk  north  scan chain inputs, bit i feeds chain i
scan_out        output     16     clk,lite_clk  north  scan chain outputs, bit i ends chain i
==============  =========  =====  ============  =====  ===========================================================

The AXI4-Lite interface has no PROT signals, and the streams have no TKEEP,
TSTRB, TID, TDEST or TUSER.

Stream formats
--------------

A complex sample is 64 bits, with the real part in bits 31:0 and the imaginary
part in bits 63:32, each an IEEE 754 binary32 value. A stream beat carries
sample n in bits 63:0 and sample n + 1 in bits 127:64, with n even. Frames are
sent in natural order, beat b carrying samples 2b and 2b + 1.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - frame
     - bits 63:0 of beat b
     - bits 127:64 of beat b
   * - compute input and output
     - sample 2b
     - sample 2b + 1
   * - LOAD_TWIDDLE input
     - T[2b]
     - T[2b + 1]
   * - LOAD_COEF input
     - coefficient 2b
     - coefficient 2b + 1

The coefficient word in a coefficient bank has the same layout as a
LOAD_COEF beat. The twiddle factor is T[k] = W^k = exp(-2 pi i k / 2048) for
k = 0 to 511, rounded to FP32 by the software that builds the frame. The tile
computes with whatever values are loaded.

Registers
---------

The registers are 32 bits wide at 12-bit byte addresses. Address bits 1:0 are
ignored. Reserved bits read as 0 and are ignored on write, except in
DESC_WORD0 and DESC_WORD1, which store and return all 32 bits, and whose
reserved fields DESC_PUSH checks (Descriptors). Every register is
set to its reset value by a core reset and keeps its value through a lite
reset.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 16 46

   * - offset
     - name
     - access
     - reset value
     - content
   * - 0x000
     - ID
     - RO
     - 0x52535054
     - identifies the tile
   * - 0x004
     - CAPABILITY
     - RO
     - 0x0000B844
     - build parameters
   * - 0x008
     - STATUS
     - RO
     - 0x00000000
     - queue and group states
   * - 0x00C
     - IRQ_STATUS
     - RW1C
     - 0x00000000
     - interrupt events
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0x00000000
     - interrupt enables
   * - 0x014
     - DONE_COUNT
     - RO
     - 0x00000000
     - completed descriptors
   * - 0x018
     - LAST_TAG
     - RO
     - 0x00000000
     - tag of the last completed descriptor
   * - 0x020
     - DESC_WORD0
     - RW
     - 0x00000000
     - descriptor staging word 0
   * - 0x024
     - DESC_WORD1
     - RW
     - 0x00000000
     - descriptor staging word 1
   * - 0x028
     - DESC_PUSH
     - WO
     - none
     - pushes the staged descriptor into the queue

Every other offset is unmapped. The CAPABILITY reset value is that of the base
revision with four elements.

CAPABILITY
~~~~~~~~~~

=======  ========================  ======================================================================================
bits     field                     base revision
=======  ========================  ======================================================================================
3:0      NUM_ELEMENTS              4
7:4      element depth D           4
11:8     queue depth               8
15:12    largest log2 N            11
16       INT16 streams supported   0 (1 in the INT16 and INT16 ECO1 revisions and the 1.0 GHz and 1.2 GHz grades)
17       SATURATED supported       0 (1 in the INT16 ECO1 revision and the 1.0 GHz and 1.2 GHz grades)
31:18    reserved                  0
=======  ========================  ======================================================================================

STATUS
~~~~~~

=======  ===============  =============================================================================================
bits     field            meaning
=======  ===============  =============================================================================================
3:0      QUEUED           descriptors in the queue, 0 to 8; the descriptor that the loader holds is not counted
4        FULL             the queue holds 8 descriptors
5        BUSY             a descriptor is queued, held by the loader or in progress, or an output frame is not yet sent
10:8     GROUP0           state of group 0
14:12    GROUP1           state of group 1
=======  ===============  =============================================================================================

Bits 7:6, 11 and 31:15 are reserved. The group state codes are 0 FREE,
1 LOADING, 2 LOADED, 3 COMPUTING and 4 UNLOADING.

IRQ_STATUS and IRQ_ENABLE
~~~~~~~~~~~~~~~~~~~~~~~~~

=====  ==============  ============================================================================
bit    event           set when
=====  ==============  ============================================================================
0      DONE            a descriptor with ``irq_on_done`` set completes
1      QUEUE_OVERFLOW  DESC_PUSH meets a full queue
2      TLAST_ERROR     an input beat has ``s_axis_tlast`` high before the frame's last beat, or low on it
3      DESC_ERROR      DESC_PUSH finds an invalid descriptor
4      SATURATED       an INT16 output beat with a saturated part is accepted
=====  ==============  ============================================================================

Bit 4 exists in the INT16 ECO1 revision and in the 1.0 GHz and 1.2 GHz grades,
and reads as 0 in the base and INT16 revisions.
IRQ_STATUS bits stay set until cleared. A write to IRQ_STATUS clears the bits
that are written as 1 in byte 0, provided ``s_axil_wstrb[0]`` is set.
IRQ_ENABLE has the same bit layout, and its byte 0 is written under
``s_axil_wstrb[0]``. The ``irq`` register is set in every ``clk`` cycle in
which some bit is set in both IRQ_STATUS and IRQ_ENABLE, and cleared otherwise,
so ``irq`` follows a change of either register one cycle later.

DONE_COUNT and LAST_TAG
~~~~~~~~~~~~~~~~~~~~~~~

DONE_COUNT[15:0] counts every completed descriptor, compute and table load,
whether or not ``irq_on_done`` is set, and wraps from 65,535 to 0.
LAST_TAG[15:0] holds the tag of the descriptor that completed last. A compute
descriptor completes when its last output beat is accepted, and a table load
when its last beat is written. LAST_TAG therefore does not always follow
descriptor order.

Descriptors
-----------

A descriptor is staged in DESC_WORD0 and DESC_WORD1, which take byte strobes,
and pushed by any write to DESC_PUSH with a nonzero strobe. The staging words
keep their values after a push, and the same descriptor can be pushed again by
writing DESC_PUSH alone.

=====  =======  =============  ==============================================================
word   bits     field          meaning
=====  =======  =============  ==============================================================
0      3:0      kernel         kernel code
0      7:4      log2_n         log2 of the size N
0      8        irq_on_done    set IRQ_STATUS.DONE when the descriptor completes
0      9        in_format      input format, reserved, must be 0 (FP32)
0      10       out_format     output format, reserved, must be 0 (FP32)
0      15:11    reserved       must be 0
0      23:16    in_exponent    input block exponent, reserved, must be 0
0      31:24    out_exponent   output block exponent, reserved, must be 0
1      11:0     taps           tap count T for FIR and CORR, 1 to 2,048, ignored otherwise
1      15:12    reserved       must be 0
1      31:16    tag            returned in LAST_TAG on completion
=====  =======  =============  ==============================================================

The fields marked reserved for the formats and exponents are used by the INT16
revision, as given in INT16 frames.

.. list-table::
   :header-rows: 1
   :widths: 8 26 16 25 25

   * - code
     - kernel
     - log2 N
     - input frame (beats)
     - output frame (beats)
   * - 0
     - FFT
     - 4 to 11
     - N/2
     - N/2
   * - 1
     - IFFT
     - 4 to 11
     - N/2
     - N/2
   * - 2
     - FIR
     - 4 to 11
     - N/2
     - N/2
   * - 3
     - CORR
     - 4 to 11
     - N/2
     - N/2
   * - 4
     - CMUL
     - 4 to 11
     - N/2
     - N/2
   * - 5
     - PULSE
     - 4 to 11
     - N/2
     - N/2
   * - 8
     - LOAD_TWIDDLE
     - ignored
     - 256
     - none
   * - 9
     - LOAD_COEF
     - 1 to 11
     - N/2, coefficients 0 to N - 1
     - none

A descriptor is invalid if its kernel code is not in the table, if log2 N is
out of range for its kernel, if T is 0 or above 2,048 for FIR or CORR, or if a
reserved field is nonzero. In the INT16 revision an INT16 frame takes N/4
beats instead of N/2. What each kernel computes is given in the
specification, section Kernels.

Streams
-------

Each descriptor consumes exactly its input frame from ``s_axis``, in descriptor
order. Each compute descriptor produces exactly N/2 output beats (N/4 for an
INT16 output frame) on
``m_axis``, in the order of the compute descriptors, with ``m_axis_tlast`` on
the last beat of each frame. ``s_axis_tready`` is high only while the loader is
taking a frame, which needs a descriptor at the loader and a free destination
(a FREE group, or a released table). Beats sent with no descriptor waiting
stay on the port. Once ``m_axis_tvalid`` is high it holds, with its data, until
``m_axis_tready`` is high. How many cycles the tile takes between beats is not
specified.

Framing follows the descriptor's beat count alone. ``s_axis_tlast`` is checked
on every input frame, table loads included, and a mismatch sets TLAST_ERROR
but does not change the framing.

INT16 frames
------------

The INT16 revision adds packed INT16 frames on both streams. Everything in this
section applies to that revision only. The base revision refuses a descriptor
that sets any of these fields.

A descriptor's ``in_format`` selects the format of its input frame and
``out_format`` that of its output frame, 0 for FP32 and 1 for INT16. Only
compute descriptors (codes 0 to 5) can use INT16, and table frames are always
FP32. Each format has a block exponent, ``in_exponent`` and ``out_exponent``,
a signed 8-bit value (two's complement, -128 to 127) that gives the weight of
one INT16 LSB. The exponent of an FP32 frame must be 0. In this revision a
descriptor is also invalid if a table load sets a format or an exponent.

An INT16 complex sample is 32 bits, with the real part in bits 15:0 and the
imaginary part in bits 31:16, each in two's complement. A beat carries four
samples, sample 4b + j of the frame in bits 32j + 31 to 32j of beat b, so an
INT16 frame of N samples takes N/4 beats, with ``m_axis_tlast`` and
``s_axis_tlast`` on its last beat. An FFT or IFFT sends X[4b] to X[4b + 3] in
beat b.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - direction
     - conversion of each real or imaginary part
   * - input
     - An INT16 value v becomes the FP32 value v x 2^in_exponent, which is
       exact. A result of magnitude below 2^-126 becomes a zero of the sign of
       v, and one of 2^128 or more an infinity of that sign. v = 0 gives +0.
   * - output
     - An FP32 value y becomes y x 2^-out_exponent rounded to the nearest
       integer, ties to even, and then saturated to -32,768 to 32,767. A NaN
       gives 0, an infinity the limit of its sign, and a zero 0. No kernel
       result is subnormal, because ``fma32`` flushes them.

The format and exponents of the input apply from the first beat of the
descriptor's input frame, and those of the output stay with the group until
its output frame has been sent, so frames of either format can follow each
other in any order. The banks take or give two samples per cycle, so an INT16
beat occupies them for two cycles. ``s_axis_tready`` is therefore low in the
cycle after an INT16 beat is taken. On ``m_axis`` an INT16 beat follows the
previous one by at least two cycles, except that beats held back while
``m_axis_tready`` was low can follow each other in consecutive cycles. Beyond
that the cycles between beats are not specified, as for FP32 frames.

A core reset discards INT16 frames in flight as it does FP32 frames (Resets
and the ports). An INT16 input beat whose handshake completed before the reset
took effect counts as taken and has no effect after the reset, also when the
reset meets it between its two cycles at the banks. An INT16 output beat is
offered only whole, so a beat whose two reads the reset separates is never
sent. After the reset ``m_axis_tvalid`` stays low until the output frame of a
compute descriptor pushed after it.

Saturation flag
~~~~~~~~~~~~~~~

The INT16 ECO1 revision and the 1.0 GHz and 1.2 GHz grades are the INT16
revision with IRQ_STATUS bit 4 (SATURATED), IRQ_ENABLE bit 4 and CAPABILITY
bit 17 added. SATURATED tells software that an output frame was clipped, so
that it can raise the block exponent of the next one.

A part of an INT16 output beat saturated when it came from an infinity, or
when its value y x 2^-out_exponent, rounded to the nearest integer with ties to
even, lay outside -32,768 to 32,767. A part that rounds to exactly -32,768 (for
example -32,768.5) or 32,767 did not saturate. A NaN, which gives 0, never
saturates, and FP32 frames never set the bit. SATURATED is set when an INT16
output beat in which any of the eight real or imaginary parts saturated is
accepted on ``m_axis``. The bit is set at the ``clk`` edge after the one that
accepts the beat (``m_axis_tvalid`` and ``m_axis_tready`` both high), one edge
before DONE would be set for the same beat, and ``irq`` follows one edge later
if IRQ_ENABLE bit 4 is set. It is cleared, enabled and reset as bits 0 to 3 are. A beat that
a core reset discards is never accepted, so it sets nothing, and the reset
clears the bit. A beat accepted at the last edge before the core reset takes
effect sets nothing either, as the reset clears IRQ_STATUS at the next edge.

Register access responses
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - access
     - response
     - effect
   * - read of a mapped register
     - OKAY
     - returns its value
   * - read of DESC_PUSH
     - OKAY
     - returns 0 and pushes nothing
   * - read of an unmapped offset
     - SLVERR
     - returns 0
   * - write to a RW register
     - OKAY
     - writes the strobed bytes
   * - write to IRQ_STATUS
     - OKAY
     - clears as described above
   * - write to a RO register
     - OKAY
     - ignored
   * - write to an unmapped offset
     - SLVERR
     - ignored
   * - DESC_PUSH, valid descriptor, queue not full
     - OKAY
     - the descriptor is queued
   * - DESC_PUSH, queue full
     - SLVERR
     - not queued, sets QUEUE_OVERFLOW
   * - DESC_PUSH, invalid descriptor
     - SLVERR
     - not queued, sets DESC_ERROR
   * - DESC_PUSH, invalid descriptor and queue full
     - SLVERR
     - not queued, sets QUEUE_OVERFLOW and DESC_ERROR
   * - DESC_PUSH with all strobes low
     - OKAY
     - nothing

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one address or
resource. An AXI4-Lite access is accepted when the front end holds its address
and, for a write, its data. A write arrives when the later of its AW and W
handshakes completes. Accepted accesses are handed to the register file one at
a time in order of arrival, and an access is in flight from its hand-over until
its response handshake. Responses therefore come in order of arrival. An access
that arrives while none is in flight is handed over at the next ``lite_clk``
edge.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - requests
     - outcome
   * - AXI4-Lite read and write arriving in the same ``lite_clk`` cycle
     - The write is performed first, so the read returns the written value.
   * - AW before W, or W before AW
     - The half that arrives first is held, and only its own channel's ready
       stays low until the write is performed. The write is performed when both
       halves are held, and is ordered against reads by that cycle.
   * - a read arriving while only one half of a write is held
     - The read is performed first.
   * - DESC_PUSH while DESC_WORD0 and DESC_WORD1 are being written
     - Accesses are performed one at a time in order of arrival. The push
       takes the staging words as left by every write that arrived before it
       and by none that arrived after it.
   * - DESC_PUSH when the queue holds 8 descriptors
     - Refused with SLVERR and QUEUE_OVERFLOW. A slot that the loader frees in
       the same cycle does not count.
   * - DESC_PUSH of an invalid descriptor
     - Refused with SLVERR and DESC_ERROR, and nothing runs.
   * - IRQ_STATUS clear and a new event on the same bit in the same cycle
     - The new event wins and the bit stays set.
   * - IRQ_STATUS.SATURATED clear in the cycle in which a saturated beat sets
       it (where bit 4 exists)
     - The new event wins, the bit stays set, and ``irq`` stays high if
       IRQ_ENABLE bit 4 is set.
   * - the last beat of a frame saturated (where bit 4 exists)
     - SATURATED is set one edge before DONE, and both stay set.
   * - events on several IRQ_STATUS bits in the same cycle
     - Every bit is set.
   * - a read of STATUS, DONE_COUNT or LAST_TAG in the cycle a descriptor
       completes or a group changes state
     - The order is free. The read returns the value from before or after the
       change. DONE_COUNT and LAST_TAG are separate reads, so a completion can
       fall between them.
   * - two completions in the same cycle
     - This can only be a compute descriptor's last output beat and the last
       beat of a later table load. DONE_COUNT counts both, and LAST_TAG takes
       the table load's tag.
   * - a table load behind a running kernel that reads the same table
     - The load waits, with ``s_axis_tready`` low, until every earlier
       descriptor that reads the table has released it. Later descriptors wait
       behind it.
   * - ``stream_in`` and ``stream_out`` on one group
     - Cannot happen. The input stream writes only a LOADING group and the
       output stream reads only an UNLOADING group. A group holds one state at
       a time and passes through LOADED and COMPUTING between the two, and it
       returns to FREE only after its last output beat.
   * - a table load and compute on one twiddle or coefficient bank
     - Cannot happen, because of the release rule above. An assertion in the
       bank crossbar checks it.
   * - ``s_axis_tlast`` high before the frame's last beat
     - TLAST_ERROR is set, the beat is accepted, and the frame continues to
       its beat count.
   * - ``s_axis_tlast`` low on the frame's last beat (late or missing)
     - TLAST_ERROR is set and the frame ends at its beat count. The next beat
       belongs to the next descriptor's frame. A sender that miscounts
       stays out of step until the tile is reset.
   * - input beats with no descriptor at the loader
     - They wait with ``s_axis_tready`` low.
   * - output beats that the receiver does not take
     - The tile keeps computing into the other group while it can, and then
       stops taking input frames until a group is free again.

Resets and the ports
--------------------

The lite reset takes effect and ends two ``lite_clk`` cycles after
``lite_rst_n`` changes, and the core reset four ``clk`` cycles after ``rst_n``
changes (Clocks, resets and scan, section Resets). While the synchronized reset
of a domain is active, no port that it serves accepts a transfer, and the
AXI4-Lite request channels accept none while the core is in reset. The table gives what is
seen at the ports during and right after each reset.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - situation
     - outcome
   * - core reset, new AXI4-Lite access
     - ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are low in
       every ``lite_clk`` cycle in which the synchronized core reset is active
       in either ``clk`` cycle, whatever the phase and however short the
       reset. They fall one to two ``lite_clk`` cycles after ``rst_n`` is
       sampled low, one or two ``clk`` cycles before the core's registers are
       reset, and rise again in the first ``lite_clk`` cycle after the core
       reset has ended (Clocks, resets and scan, section Resets, gives the
       edges), unless an access in flight keeps them low, or a held write half
       keeps its own channel's ready low, as outside a reset. No request
       channel therefore completes a handshake while the register file is in
       reset.
   * - core reset, responses
     - ``s_axil_bvalid`` and ``s_axil_rvalid`` come from ``lite_clk``
       registers, which a core reset does not clear. A response is raised
       during a core reset only for an answer that the register file gave
       before its reset, and a response already offered stays offered until
       it is taken, as AXI requires.
   * - core reset, access handed over before the reset ends
     - The access is answered OKAY if the register file's answer reached the
       front end before the reset took effect. Otherwise it is answered SLVERR
       with read data 0 after the reset ends. Nothing of it remains after the
       reset. A write performed before the reset is undone by it, and no
       access is performed again after the reset.
   * - core reset, access handed over after the reset ends
     - Performed normally. This includes a write of which one half was held
       before the reset.
   * - core reset, streams
     - ``s_axis_tready`` and ``m_axis_tvalid`` are low. Frames in flight are
       discarded, and an output frame can end without ``m_axis_tlast``. The
       stream partners are reset with ``rst_n``.
   * - first cycle after a core reset
     - An AXI4-Lite access accepted in the first cycle that its ready is high
       completes normally and sees reset values and an idle tile.
       ``s_axis_tready`` stays low until a descriptor is pushed and taken.
   * - lite reset, AXI4-Lite ports
     - Every ready and valid is low. Accesses not yet handed over, and halves
       of writes, are dropped without effect.
   * - lite reset, access in flight
     - The access is performed entirely or not at all, depending on whether the
       register file had taken it, and its response is never given. The bridge
       is reset together with the link and waits for none.
   * - lite reset, core and streams
     - Unaffected. Kernels, streams, the queue, the registers and ``irq`` keep
       their state and go on.
   * - first cycle after a lite reset
     - An access accepted in the first cycle that its ready is high completes
       normally.
