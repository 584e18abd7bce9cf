diff --git a/rtl/ctrl_regs.v b/rtl/ctrl_regs.v
index c9437b6..638f92d 100644
--- a/rtl/ctrl_regs.v
+++ b/rtl/ctrl_regs.v
@@ -33,13 +33,14 @@ module ctrl_regs #(
     input      [15:0] completion_tag,
     input             completion_irq,
     input             tlast_error,
+    input             saturated_beat,
 
     output            irq
 );
 
     localparam [31:0] ID_VALUE = 32'h52535054;
     localparam [3:0]  ELEMENT_FIELD = NUM_ELEMENTS;
-    localparam [31:0] CAPABILITY_VALUE = {15'd0, 1'b1, 4'd11, 4'd8, 4'd4, ELEMENT_FIELD};
+    localparam [31:0] CAPABILITY_VALUE = {14'd0, 1'b1, 1'b1, 4'd11, 4'd8, 4'd4, ELEMENT_FIELD};
 
     reg        armed_q;
     reg        ack_q;
@@ -48,8 +49,8 @@ module ctrl_regs #(
     reg [31:0] desc_word0_q;
     reg [31:0] desc_word1_q;
     reg        push_valid_q;
-    reg [3:0]  irq_status_q;
-    reg [3:0]  irq_enable_q;
+    reg [4:0]  irq_status_q;
+    reg [4:0]  irq_enable_q;
     reg        irq_q;
     reg [15:0] done_count_q;
     reg [15:0] last_tag_q;
@@ -145,10 +146,10 @@ module ctrl_regs #(
             read_value = {17'd0, group_state1, 1'b0, group_state0, 2'd0, tile_busy, queue_full, queue_count};
         end
         if (select_irq_status) begin
-            read_value = {28'd0, irq_status_q};
+            read_value = {27'd0, irq_status_q};
         end
         if (select_irq_enable) begin
-            read_value = {28'd0, irq_enable_q};
+            read_value = {27'd0, irq_enable_q};
         end
         if (select_done_count) begin
             read_value = {16'd0, done_count_q};
@@ -206,20 +207,20 @@ module ctrl_regs #(
     assign push_out_exponent = out_exponent;
 
     // interrupts, a new event wins over a clear in the same cycle
-    wire [3:0] irq_set = {push_invalid, tlast_error, push_overflow, completion_irq};
-    wire [3:0] irq_clear = (write_access & select_irq_status & lite_wstrb[0]) ? lite_wdata[3:0] : 4'd0;
+    wire [4:0] irq_set = {saturated_beat, push_invalid, tlast_error, push_overflow, completion_irq};
+    wire [4:0] irq_clear = (write_access & select_irq_status & lite_wstrb[0]) ? lite_wdata[4:0] : 5'd0;
 
     always @(posedge clk) begin
         if (core_rst) begin
-            irq_status_q <= 4'd0;
-            irq_enable_q <= 4'd0;
+            irq_status_q <= 5'd0;
+            irq_enable_q <= 5'd0;
             irq_q <= 1'b0;
         end else begin
             irq_status_q <= (irq_status_q & ~irq_clear) | irq_set;
             if (write_access & select_irq_enable & lite_wstrb[0]) begin
-                irq_enable_q <= lite_wdata[3:0];
+                irq_enable_q <= lite_wdata[4:0];
             end
-            irq_q <= (irq_status_q & irq_enable_q) != 4'd0;
+            irq_q <= (irq_status_q & irq_enable_q) != 5'd0;
         end
     end
 
diff --git a/rtl/fp32_to_int16.v b/rtl/fp32_to_int16.v
index 96e9740..c8174e9 100644
--- a/rtl/fp32_to_int16.v
+++ b/rtl/fp32_to_int16.v
@@ -1,7 +1,8 @@
 module fp32_to_int16 (
     input  [31:0] value,
     input  [7:0]  exponent,
-    output [15:0] result
+    output [15:0] result,
+    output        saturated
 );
 
     wire       sign = value[31];
@@ -29,4 +30,9 @@ module fp32_to_int16 (
                   : overflow ? 16'h7fff
                   : rounded;
 
+    // saturation flag: a value that rounds to exactly -32768 takes the saturate path but is in range
+    wire least = sign & (shift == 10'h3ff) & (value[22:8] == 15'd0) & ~(value[7] & (value[6:0] != 7'd0));
+
+    assign saturated = (special & ~not_a_number) | (~special & shift[9] & ~least) | (~saturate & ~vanish & overflow);
+
 endmodule
diff --git a/rtl/rsp_tile.v b/rtl/rsp_tile.v
index 57ef294..9ce4af9 100644
--- a/rtl/rsp_tile.v
+++ b/rtl/rsp_tile.v
@@ -133,6 +133,7 @@ module rsp_tile #(
     wire [15:0] completion_tag;
     wire        completion_irq;
     wire        tlast_error;
+    wire        saturated_beat;
 
     ctrl_regs #(
         .NUM_ELEMENTS (NUM_ELEMENTS)
@@ -166,6 +167,7 @@ module rsp_tile #(
         .completion_tag   (completion_tag),
         .completion_irq   (completion_irq),
         .tlast_error      (tlast_error),
+        .saturated_beat   (saturated_beat),
         .irq              (irq)
     );
 
@@ -277,6 +279,7 @@ module rsp_tile #(
         .unload_format (unload_format),
         .unload_exponent (unload_exponent),
         .unload_finish (unload_finish),
+        .saturated_beat (saturated_beat),
         .unload_valid  (unload_valid),
         .unload_index  (unload_index),
         .unload_data   (unload_data)
diff --git a/rtl/stream_out.v b/rtl/stream_out.v
index ad2fd26..201aaa6 100644
--- a/rtl/stream_out.v
+++ b/rtl/stream_out.v
@@ -13,6 +13,7 @@ module stream_out (
     input          unload_format,
     input  [7:0]   unload_exponent,
     output         unload_finish,
+    output         saturated_beat,
 
     output         unload_valid,
     output [9:0]   unload_index,
@@ -33,11 +34,14 @@ module stream_out (
     reg  [2:0]           arrive_last_q;
     reg  [2:0]           arrive_high_q;
     reg  [63:0]          low_q;
+    reg                  low_saturated_q;
     reg  [DEPTH-1:0]     write_slot_q;
     reg  [DEPTH-1:0]     read_slot_q;
     reg  [DEPTH-1:0]     full_q;
     wire [129*DEPTH-1:0] slots;
+    wire [DEPTH-1:0]     slot_saturated;
     reg                  unload_finish_q;
+    reg                  saturated_beat_q;
 
     // frame length in beats, less one
     wire [9:0] frame_last = ~(10'h3ff << (unload_log2n - 4'd1));
@@ -95,6 +99,7 @@ module stream_out (
 
     // INT16 beat, the first read's parts held for the second
     wire [63:0] converted;
+    wire [3:0]  part_saturated;
 
     genvar part;
 
@@ -103,7 +108,8 @@ module stream_out (
             fp32_to_int16 u_fp32_to_int16 (
                 .value    (unload_data[32*part +: 32]),
                 .exponent (exponent_q),
-                .result   (converted[16*part +: 16])
+                .result   (converted[16*part +: 16]),
+                .saturated (part_saturated[part])
             );
         end
     endgenerate
@@ -117,11 +123,15 @@ module stream_out (
         .gated_clk   (low_clk)
     );
 
+    wire read_saturated = part_saturated != 4'd0;
+
     always @(posedge low_clk) begin
         low_q <= converted;
+        low_saturated_q <= read_saturated;
     end
 
     wire [127:0] beat = int16_q ? {converted, low_q} : unload_data;
+    wire         beat_saturated = int16_q & (read_saturated | low_saturated_q);
 
     // skid slots
     always @(posedge clk) begin
@@ -130,6 +140,7 @@ module stream_out (
             read_slot_q <= 5'b00001;
             full_q <= 5'd0;
             unload_finish_q <= 1'b0;
+            saturated_beat_q <= 1'b0;
         end else begin
             if (fill) begin
                 write_slot_q <= {write_slot_q[DEPTH-2:0], write_slot_q[DEPTH-1]};
@@ -139,6 +150,7 @@ module stream_out (
             end
             full_q <= (full_q | ({DEPTH{fill}} & write_slot_q)) & ~({DEPTH{pop}} & read_slot_q);
             unload_finish_q <= pop & m_axis_tlast;
+            saturated_beat_q <= pop & ((slot_saturated & read_slot_q) != 5'd0);
         end
     end
 
@@ -148,6 +160,7 @@ module stream_out (
         for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_slot
             wire        slot_clk;
             reg [128:0] slot_q;
+            reg         saturated_q;
 
             clock_gate u_slot_clock_gate (
                 .clk         (clk),
@@ -158,9 +171,11 @@ module stream_out (
 
             always @(posedge slot_clk) begin
                 slot_q <= {arrive_last_q[2], beat};
+                saturated_q <= beat_saturated;
             end
 
             assign slots[129*slot +: 129] = slot_q;
+            assign slot_saturated[slot] = saturated_q;
         end
     endgenerate
 
@@ -180,5 +195,6 @@ module stream_out (
     // the slots hold no reset, so last is qualified by valid to stay known after reset
     assign m_axis_tlast = head[128] & m_axis_tvalid;
     assign unload_finish = unload_finish_q;
+    assign saturated_beat = saturated_beat_q;
 
 endmodule
diff --git a/tb/README.rst b/tb/README.rst
index 36f3d4a..6599431 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -17,6 +17,7 @@ plusarg             meaning
 ``+seed=N``         seed of the random gaps, stalls and back-pressure (default 1)
 ``+lite_phase=N``   0 or 1, the ``clk`` rising edge on which ``lite_clk`` rises
 ``+period_ns=P``    ``clk`` period in ns (default 1.176), ``lite_clk`` is twice
+``+saturation``     ``saturation`` after the selected run (INT16 ECO1 revision)
 ==================  ===========================================================
 
 A run prints ``BENCH PASS`` as its last line, or ``BENCH FAIL`` with the reason
@@ -159,6 +160,14 @@ run                 what it covers
                     also on INT16 frames, and descriptors valid at the edges (one-beat
                     coefficient load, INT16 at ``in_exponent`` -128 and ``out_exponent``
                     127, ignored tap count, a push of the staged descriptor again)
+``saturation``      the INT16 ECO1 revision's SATURATED bit. The ``int16_saturation`` frames
+                    one output beat at a time, with IRQ_STATUS read while each beat is
+                    offered and again once it is taken, and ``irq`` with bit 4 enabled. The
+                    whole case at full rate with random stalls. A clear of SATURATED that
+                    meets a saturated beat's event from two edges before to two edges after
+                    it, the event being the ``clk`` edge after the one that takes the beat.
+                    Clears under byte strobes, a core reset, and saturated beats that a core
+                    reset discards. Also runs after any other run given ``+saturation``
 ==================  =========================================================================  ========
 
 ``reset_core`` and ``reset_lite`` end with the INT16 trials given in Resets
diff --git a/tb/rsp_tile_tb.sv b/tb/rsp_tile_tb.sv
index e71a9ce..c7f5864 100644
--- a/tb/rsp_tile_tb.sv
+++ b/tb/rsp_tile_tb.sv
@@ -28,6 +28,7 @@ module rsp_tile_tb;
   localparam logic [31:0] IrqOverflow = 32'h2;
   localparam logic [31:0] IrqTlast = 32'h4;
   localparam logic [31:0] IrqDescError = 32'h8;
+  localparam logic [31:0] IrqSaturated = 32'h10;
 
   localparam int StateFree = 0;
   localparam int StateLoading = 1;
@@ -53,6 +54,7 @@ module rsp_tile_tb;
   real period_ns = 1.176;
   bit failed = 1'b0;
   longint watchdog_limit = 200000;
+  bit saturation_after = 1'b0;
 
   // clocks and resets
   logic clk = 1'b0;
@@ -401,6 +403,7 @@ module rsp_tile_tb;
   logic [63:0] case_descriptor [MaxDescriptors];
   logic [127:0] case_input [MaxBeats];
   logic [127:0] case_output [MaxBeats];
+  logic case_saturated [MaxBeats];
   logic [31:0] case_counts [3];
   int case_descriptors = 0;
   int case_input_start [MaxDescriptors];
@@ -418,6 +421,7 @@ module rsp_tile_tb;
     int output_base;
     int inputs;
     int outputs;
+    bit int16_outputs;
     folder = {"tests/cases/", name, "/"};
     first = append ? case_descriptors : 0;
     input_base = append ? case_inputs : 0;
@@ -437,13 +441,24 @@ module rsp_tile_tb;
     case_descriptors = first + case_counts[0];
     inputs = input_base;
     outputs = output_base;
+    int16_outputs = 1'b0;
     for (int i = first; i < case_descriptors; i++) begin
       if ($isunknown(case_descriptor[i])) fail($sformatf("case %s: descriptor %0d unreadable", name, i - first));
       case_input_start[i] = inputs;
       case_output_start[i] = outputs;
       inputs += input_frame(case_descriptor[i]);
       outputs += output_frame(case_descriptor[i]);
+      int16_outputs |= output_int16(case_descriptor[i]);
     end
+
+    // the model's SATURATED flag of each output beat, which an FP32 output beat never sets
+    for (int b = output_base; b < outputs; b++) case_saturated[b] = int16_outputs ? 1'bx : 1'b0;
+    if (int16_outputs) $readmemh({folder, "saturated.hex"}, case_saturated, output_base);
+    for (int b = output_base; b < outputs; b++)
+      if ($isunknown(case_saturated[b])) begin
+        fail($sformatf("case %s: saturated.hex missing or shorter than counts.hex", name));
+        break;
+      end
     if (inputs - input_base != case_counts[1] || outputs - output_base != case_counts[2])
       fail($sformatf("case %s: descriptors give %0d input and %0d output beats, counts.hex %0d and %0d",
                      name, inputs - input_base, outputs - output_base, case_counts[1], case_counts[2]));
@@ -471,6 +486,7 @@ module rsp_tile_tb;
   logic sink_irq [MaxBeats];
   bit sink_int16 [MaxBeats];
   bit sink_zero [MaxBeats];
+  bit sink_saturated [MaxBeats];
   int sink_total = 0;
 
   function automatic void plan_clear();
@@ -515,6 +531,7 @@ module rsp_tile_tb;
         sink_irq[sink_total] = b == beats - 1 && plan_word[k][8];
         sink_int16[sink_total] = output_int16(plan_word[k]);
         sink_zero[sink_total] = plan_zero_output[k];
+        sink_saturated[sink_total] = !plan_zero_output[k] && case_saturated[sink_map[sink_total]];
         sink_total++;
       end
     end
@@ -1032,7 +1049,8 @@ module rsp_tile_tb;
       fail($sformatf("STATUS %08h after the last completion, expected 0 (idle, queue empty, groups free)", status));
   endtask
 
-  // IRQ_STATUS must hold DONE when some descriptor of the plan asked for it, plus the given error bits
+  // IRQ_STATUS must hold DONE when some descriptor of the plan asked for it, SATURATED when some beat taken
+  // saturated, plus the given error bits
   bit check_request = 1'b0;
   bit check_finished = 1'b0;
   logic [31:0] check_errors;
@@ -1047,6 +1065,7 @@ module rsp_tile_tb;
       any_irq = 1'b0;
       for (int k = 0; k < plan_count; k++) any_irq |= plan_word[k][8];
       expected = check_errors | (any_irq ? IrqDone : 32'h0);
+      for (int b = 0; b < sink_next; b++) if (sink_saturated[b]) expected |= IrqSaturated;
       wait_idle();
       expect_register(AddrDoneCount, {16'h0, done_total[15:0]});
       expect_register(AddrLastTag, {16'h0, last_tag});
@@ -1104,8 +1123,8 @@ module rsp_tile_tb;
     expect_register(AddrId, IdValue);
     read_register(AddrCapability, capability);
     elements = capability[3:0];
-    if (elements < 3 || elements > 5 || capability[31:4] != 28'h000_1B84)
-      fail($sformatf("CAPABILITY %08h, expected 3 to 5 elements, depth 4, queue 8, largest log2 N 11, INT16 streams", capability));
+    if (elements < 3 || elements > 5 || capability[31:4] != 28'h000_3B84)
+      fail($sformatf("CAPABILITY %08h, expected 3 to 5 elements, depth 4, queue 8, largest log2 N 11, INT16 streams, SATURATED", capability));
     expect_register(AddrStatus, 32'h0);
     expect_register(AddrIrqStatus, 32'h0);
     expect_register(AddrIrqEnable, 32'h0);
@@ -1429,7 +1448,7 @@ module rsp_tile_tb;
     write_register(AddrDoneCount, 32'hFFFF_FFFF, Okay);
     write_register(AddrLastTag, 32'hFFFF_FFFF, Okay);
     expect_register(AddrId, IdValue);
-    expect_register(AddrCapability, {28'h000_1B84, 4'(elements)});
+    expect_register(AddrCapability, {28'h000_3B84, 4'(elements)});
     expect_register(AddrStatus, 32'h0);
     expect_register(AddrDoneCount, 32'h0);
     expect_register(AddrLastTag, 32'h0);
@@ -1445,7 +1464,7 @@ module rsp_tile_tb;
     write_strobed(AddrIrqEnable, 32'hFFFF_FFFF, 4'b1110, Okay);
     expect_register(AddrIrqEnable, 32'h0);
     write_strobed(AddrIrqEnable, 32'hFFFF_FFFF, 4'b0001, Okay);
-    expect_register(AddrIrqEnable, 32'hF);
+    expect_register(AddrIrqEnable, 32'h1F);
     write_register(AddrIrqEnable, 32'h0, Okay);
 
     // a push with no strobe does nothing
@@ -2135,6 +2154,257 @@ module rsp_tile_tb;
     if (output_beats_in_lite_reset == 0) fail("no output beat moved while the AXI4-Lite side was in reset");
   endtask
 
+  // SATURATED
+
+  // descriptors of int16_saturation: the coefficients and the beat-level frames up to the FP32 one, the frame whose
+  // every beat saturates, and the frame that stays in range
+  localparam int SaturationStepped = 12;
+  localparam int SaturationEvery = 12;
+  localparam int SaturationNone = 13;
+  localparam longint ReleaseNever = 64'h4000_0000_0000_0000;
+  // SATURATED is set at the clk edge after the one that takes the beat
+  localparam int SaturationLag = 1;
+
+  int saturation_beats = 0;
+  int clear_latency = 0;
+  int clear_trials = 0;
+
+  // one output beat at a time, IRQ_STATUS read while the beat is offered and again once it is taken
+  task automatic step_outputs(input logic [31:0] enable);
+    logic [31:0] expected;
+    logic [31:0] status;
+    for (int k = 0; k < sink_total; k++) begin
+      while (m_axis_tvalid !== 1'b1) next_clk();
+      read_register(AddrIrqStatus, status);
+      if (status !== 32'h0)
+        fail($sformatf("case %s output beat %0d: IRQ_STATUS %08h while the beat is offered and not taken, expected 0",
+                       case_name, sink_map[k], status));
+      sink_pause = k + 1;
+      while (sink_next <= k) next_clk();
+      expected = sink_saturated[k] ? IrqSaturated : 32'h0;
+      read_register(AddrIrqStatus, status);
+      if (status !== expected)
+        fail($sformatf("case %s output beat %0d: IRQ_STATUS %08h once the beat is taken, expected %08h",
+                       case_name, sink_map[k], status, expected));
+      expect_irq(|(expected & enable), $sformatf("after case %s output beat %0d with IRQ_ENABLE %08h", case_name,
+                                                 sink_map[k], enable));
+      if (expected != 0) begin
+        write_register(AddrIrqStatus, expected, Okay);
+        expect_register(AddrIrqStatus, 32'h0);
+      end
+      saturation_beats++;
+    end
+  endtask
+
+  // A clear of SATURATED written with the next beat held on m_axis. When aimed, the beat is taken so that it sets
+  // SATURATED at the clear's edge plus the offset. The clear's edge is not seen at the ports, so it is measured once
+  // from irq, which falls at the edge after it with SATURATED set and enabled, and then placed at the same distance
+  // from the write's arrival. The write is presented just after a lite_clk edge, so with the front end idle it
+  // arrives at the next one.
+  task automatic aimed_clear(input bit aim, input int offset, output longint arrival, output longint irq_fall,
+                             output longint irq_rise);
+    longint start;
+    longint aimed;
+    logic [1:0] response;
+    bit completed;
+    next_lite();
+    start = cycle;
+    arrival = -1;
+    irq_fall = -1;
+    irq_rise = -1;
+    aimed = start + 2 + clear_latency + offset - SaturationLag;
+    if (aim && aimed - 1 <= start) fail($sformatf("SATURATED clear: offset %0d cannot be aimed", offset));
+    if (aim) sink_release = aimed - 1;
+    fork
+      begin
+        lite_write(AddrIrqStatus, IrqSaturated, 4'h1, 0, 0, response, completed);
+        if (!completed || response !== Okay) fail("SATURATED clear: no OKAY response");
+      end
+      begin
+        while (write_address_cycle <= start || write_data_cycle <= start) next_clk();
+        arrival = write_address_cycle > write_data_cycle ? write_address_cycle : write_data_cycle;
+        if (aim && arrival != start + 2) fail($sformatf("SATURATED clear: write arrived at edge %0d, expected %0d", arrival, start + 2));
+      end
+      begin
+        if (aim) begin
+          while (cycle < aimed - 1) next_clk();
+          sink_release = ReleaseNever;
+        end
+      end
+      begin
+        while (write_address_cycle <= start || write_data_cycle <= start) next_clk();
+        repeat (24) begin
+          if (irq !== 1'b1 && irq_fall < 0) irq_fall = cycle;
+          if (irq === 1'b1 && irq_fall >= 0 && irq_rise < 0) irq_rise = cycle;
+          next_clk();
+        end
+      end
+    join
+  endtask
+
+  // The new event wins from offset 0 on. With SATURATED set before, irq stays high at offset 0, falls at the edge
+  // after the clear otherwise, and rises again at the edge after the event when the event came later.
+  task automatic clear_trial(input int offset, input bit set_before);
+    logic [31:0] status;
+    logic [31:0] expected;
+    longint arrival;
+    longint irq_fall;
+    longint irq_rise;
+    longint clear_edge;
+    longint expected_fall;
+    longint expected_rise;
+    int beat;
+    read_register(AddrIrqStatus, status);
+    if (set_before && status == 32'h0) begin
+      sink_pause = sink_next + 1;
+      while (sink_next < sink_pause) next_clk();
+      expect_register(AddrIrqStatus, IrqSaturated);
+    end
+    if (!set_before && status != 32'h0) write_register(AddrIrqStatus, IrqSaturated, Okay);
+    expect_irq(set_before, "before a clear of SATURATED");
+    beat = sink_next;
+    while (m_axis_tvalid !== 1'b1) next_clk();
+    aimed_clear(1'b1, offset, arrival, irq_fall, irq_rise);
+    clear_edge = arrival + clear_latency;
+    if (sink_next != beat + 1 || sink_accept_cycles[beat] != clear_edge + offset - SaturationLag)
+      fail($sformatf("SATURATED clear: output beat taken at edge %0d, aimed at %0d", sink_accept_cycles[beat],
+                     clear_edge + offset - SaturationLag));
+    expected = offset >= 0 ? IrqSaturated : 32'h0;
+    read_register(AddrIrqStatus, status);
+    if (status !== expected)
+      fail($sformatf("SATURATED clear at edge %0d and a saturated beat's event at offset %0d: IRQ_STATUS %08h, expected %08h",
+                     clear_edge, offset, status, expected));
+    if (set_before) begin
+      expected_fall = offset == 0 ? -1 : clear_edge + 1;
+      expected_rise = offset > 0 ? clear_edge + offset + 1 : -1;
+      if (irq_fall != expected_fall || irq_rise != expected_rise)
+        fail($sformatf("SATURATED clear at edge %0d, event at offset %0d: irq fell at %0d and rose at %0d, expected %0d and %0d",
+                       clear_edge, offset, irq_fall, irq_rise, expected_fall, expected_rise));
+    end
+    clear_trials++;
+    $display("saturation: clear at edge %0d, saturated beat taken at edge %0d (event offset %0d), SATURATED %0s before, IRQ_STATUS %08h after",
+             clear_edge, sink_accept_cycles[beat], offset, set_before ? "set" : "clear", status);
+  endtask
+
+  task automatic pulse_core_reset();
+    rst_n = 1'b0;
+    repeat (8) next_clk();
+    rst_n = 1'b1;
+    while (core_in_reset) next_clk();
+    repeat (8) next_clk();
+  endtask
+
+  task automatic test_saturation();
+    longint arrival;
+    longint irq_fall;
+    longint irq_rise;
+    irq_check = 1'b0;
+    irq_held = 1'b0;
+    source_gap = 0;
+    sink_stall = 0;
+    load_case("int16_saturation");
+    write_register(AddrIrqStatus, 32'hFFFF_FFFF, Okay);
+
+    // every beat-level frame one beat at a time, FP32 frame included, with SATURATED enabled
+    write_register(AddrIrqEnable, IrqSaturated, Okay);
+    plan_clear();
+    for (int i = 0; i < SaturationStepped; i++)
+      plan_add_word(with_tag(case_descriptor[i], 16'(16'h0500 + i), 1'b0), i);
+    plan_finish();
+    sink_pause = 0;
+    sink_arm();
+    start_source(1'b0);
+    push_plan();
+    step_outputs(IrqSaturated);
+    sink_pause = MaxBeats;
+    wait_outputs();
+    plan_completed();
+    wait_idle();
+    expect_register(AddrIrqStatus, 32'h0);
+
+    // the whole case at full rate with random stalls and SATURATED not enabled
+    write_register(AddrIrqEnable, IrqOverflow | IrqTlast, Okay);
+    sink_stall = 50;
+    plan_case();
+    run_plan(1'b0, 1'b1);
+    check_after_plan(32'h0);
+    sink_stall = 0;
+
+    // clears under byte strobes and of the other bits leave SATURATED set
+    write_register(AddrIrqEnable, IrqSaturated, Okay);
+    plan_clear();
+    plan_add_word(with_tag(case_descriptor[SaturationEvery], 16'h0509, 1'b0), SaturationEvery);
+    plan_finish();
+    sink_pause = 1;
+    sink_arm();
+    start_source(1'b0);
+    push_plan();
+    while (sink_next < 1) next_clk();
+    expect_register(AddrIrqStatus, IrqSaturated);
+    expect_irq(1'b1, "with SATURATED set and enabled");
+    write_strobed(AddrIrqStatus, IrqSaturated, 4'b1110, Okay);
+    write_register(AddrIrqStatus, ~IrqSaturated, Okay);
+    expect_register(AddrIrqStatus, IrqSaturated);
+
+    // the clear's edge, then the clear against a saturated beat taken near it
+    while (m_axis_tvalid !== 1'b1) next_clk();
+    aimed_clear(1'b0, 0, arrival, irq_fall, irq_rise);
+    if (irq_fall < 0) fail("SATURATED clear: irq did not fall");
+    clear_latency = irq_fall - 1 - arrival;
+    expect_register(AddrIrqStatus, 32'h0);
+    $display("saturation: a clear written at edge %0d takes effect at edge %0d", arrival, arrival + clear_latency);
+    for (int offset = -2; offset <= 2; offset++) clear_trial(offset, 1'b1);
+    clear_trial(0, 1'b0);
+    sink_pause = MaxBeats;
+    wait_outputs();
+    plan_completed();
+    check_after_plan(32'h0);
+
+    // a core reset clears SATURATED and its enable
+    write_register(AddrIrqEnable, IrqSaturated, Okay);
+    plan_clear();
+    plan_add_word(with_tag(case_descriptor[SaturationEvery], 16'h050A, 1'b0), SaturationEvery);
+    plan_finish();
+    run_plan(1'b0, 1'b1);
+    wait_idle();
+    expect_register(AddrIrqStatus, IrqSaturated);
+    expect_irq(1'b1, "with SATURATED set and enabled");
+    pulse_core_reset();
+    check_reset_values();
+    forget_tile();
+
+    // Saturated beats held on m_axis through a core reset are never taken and set nothing. The first of them sits
+    // in the slot that the output reads first after the reset.
+    plan_clear();
+    plan_add(0);
+    plan_add_word(with_tag(case_descriptor[SaturationEvery], 16'h050B, 1'b0), SaturationEvery);
+    plan_finish();
+    sink_pause = 0;
+    sink_arm();
+    start_source(1'b0);
+    push_plan();
+    while (m_axis_tvalid !== 1'b1) next_clk();
+    repeat (20) next_clk();
+    expect_register(AddrIrqStatus, 32'h0);
+    pulse_core_reset();
+    stop_source();
+    sink_pause = MaxBeats;
+    repeat (50) next_clk();
+    check_reset_values();
+    forget_tile();
+
+    // a frame in range after the reset
+    write_register(AddrIrqEnable, IrqDone | IrqSaturated, Okay);
+    plan_clear();
+    plan_add(0);
+    plan_add(SaturationNone);
+    plan_finish();
+    run_plan(1'b0, 1'b1);
+    check_after_plan(32'h0);
+
+    $display("saturation: %0d beats stepped, %0d clear trials", saturation_beats, clear_trials);
+  endtask
+
   // tests, one process each
 
   bit test_started = 1'b0;
@@ -2210,6 +2480,21 @@ module rsp_tile_tb;
     end
   end
 
+  // SATURATED runs alone, or after another test with +saturation
+  bit saturation_request = 1'b0;
+  bit saturation_finished = 1'b0;
+
+  initial begin
+    wait (test_started);
+    if (test_name == "saturation") test_finished = 1'b1;
+  end
+
+  initial begin
+    wait (saturation_request);
+    test_saturation();
+    saturation_finished = 1'b1;
+  end
+
   // main
 
   initial begin
@@ -2217,6 +2502,7 @@ module rsp_tile_tb;
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     if (!$value$plusargs("lite_phase=%d", lite_phase)) lite_phase = 0;
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
+    saturation_after = $test$plusargs("saturation") || test_name == "saturation";
     random_state = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
     if (random_state == 0) random_state = 1;
     $display("test %s, seed %0d, lite_phase %0d, clk period %0.3f ns", test_name, seed, lite_phase, period_ns);
@@ -2227,14 +2513,20 @@ module rsp_tile_tb;
       "cmul": watchdog_limit = 50000;
       "flow_control", "reset_lite", "int16": watchdog_limit = 150000;
       "reset_core": watchdog_limit = 300000;
+      "saturation": watchdog_limit = 0;
       default: fail($sformatf("unknown test %s", test_name));
     endcase
+    if (saturation_after) watchdog_limit += 40000;
     clocks_running = 1'b1;
 
     reset_both();
     check_reset_values();
     test_started = 1'b1;
     wait (test_finished);
+    if (saturation_after && !failed) begin
+      saturation_request = 1'b1;
+      wait (saturation_finished);
+    end
 
     if (!failed) begin
       $display("test %s done at cycle %0d", test_name, cycle);
