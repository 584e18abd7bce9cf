diff --git a/rtl/ctrl_regs.v b/rtl/ctrl_regs.v
index 8958e5d..c9437b6 100644
--- a/rtl/ctrl_regs.v
+++ b/rtl/ctrl_regs.v
@@ -20,6 +20,10 @@ module ctrl_regs #(
     output            push_irq,
     output     [11:0] push_taps,
     output     [15:0] push_tag,
+    output            push_in_format,
+    output     [7:0]  push_in_exponent,
+    output            push_out_format,
+    output     [7:0]  push_out_exponent,
     input      [3:0]  queue_count,
 
     input      [2:0]  group_state0,
@@ -35,7 +39,7 @@ module ctrl_regs #(
 
     localparam [31:0] ID_VALUE = 32'h52535054;
     localparam [3:0]  ELEMENT_FIELD = NUM_ELEMENTS;
-    localparam [31:0] CAPABILITY_VALUE = {15'd0, 1'b0, 4'd11, 4'd8, 4'd4, ELEMENT_FIELD};
+    localparam [31:0] CAPABILITY_VALUE = {15'd0, 1'b1, 4'd11, 4'd8, 4'd4, ELEMENT_FIELD};
 
     reg        armed_q;
     reg        ack_q;
@@ -96,18 +100,25 @@ module ctrl_regs #(
     wire [3:0]  kernel = desc_word0_q[3:0];
     wire [3:0]  log2n = desc_word0_q[7:4];
     wire [11:0] taps = desc_word1_q[11:0];
-    wire        reserved_clear = (desc_word0_q[31:9] == 23'd0) & (desc_word1_q[15:12] == 4'd0);
+    wire        in_format = desc_word0_q[9];
+    wire        out_format = desc_word0_q[10];
+    wire [7:0]  in_exponent = desc_word0_q[23:16];
+    wire [7:0]  out_exponent = desc_word0_q[31:24];
+    wire        reserved_clear = (desc_word0_q[15:11] == 5'd0) & (desc_word1_q[15:12] == 4'd0);
     wire        compute_size = (log2n >= 4'd4) & (log2n <= 4'd11);
     wire        coef_size = (log2n >= 4'd1) & (log2n <= 4'd11);
     wire        taps_legal = (taps != 12'd0) & (taps <= 12'd2048);
+    wire        stream_legal = (in_format | (in_exponent == 8'd0)) & (out_format | (out_exponent == 8'd0));
+    wire        table_legal = ~in_format & ~out_format & (in_exponent == 8'd0) & (out_exponent == 8'd0);
     reg         kernel_legal;
 
+    // an FP32 side takes exponent 0, and table frames are FP32 only
     always @(*) begin
         case (kernel)
-            4'd0, 4'd1, 4'd4, 4'd5: kernel_legal = compute_size;
-            4'd2, 4'd3: kernel_legal = compute_size & taps_legal;
-            4'd8: kernel_legal = 1'b1;
-            4'd9: kernel_legal = coef_size;
+            4'd0, 4'd1, 4'd4, 4'd5: kernel_legal = compute_size & stream_legal;
+            4'd2, 4'd3: kernel_legal = compute_size & taps_legal & stream_legal;
+            4'd8: kernel_legal = table_legal;
+            4'd9: kernel_legal = coef_size & table_legal;
             default: kernel_legal = 1'b0;
         endcase
     end
@@ -189,6 +200,10 @@ module ctrl_regs #(
     assign push_irq = desc_word0_q[8];
     assign push_taps = taps;
     assign push_tag = desc_word1_q[31:16];
+    assign push_in_format = in_format;
+    assign push_in_exponent = in_exponent;
+    assign push_out_format = out_format;
+    assign push_out_exponent = out_exponent;
 
     // interrupts, a new event wins over a clear in the same cycle
     wire [3:0] irq_set = {push_invalid, tlast_error, push_overflow, completion_irq};
diff --git a/rtl/fp32_to_int16.v b/rtl/fp32_to_int16.v
new file mode 100644
index 0000000..96e9740
--- /dev/null
+++ b/rtl/fp32_to_int16.v
@@ -0,0 +1,32 @@
+module fp32_to_int16 (
+    input  [31:0] value,
+    input  [7:0]  exponent,
+    output [15:0] result
+);
+
+    wire       sign = value[31];
+    wire [7:0] biased = value[30:23];
+    wire       special = biased == 8'hff;
+    wire       not_a_number = special & (value[22:0] != 23'd0);
+
+    // shift to 15 integer bits (141 + exponent - biased), which saturates below 0 and rounds to 0 from 16
+    wire [9:0] shift = 10'd141 + {{2{exponent[7]}}, exponent} - {2'd0, biased};
+    wire       saturate = special | shift[9];
+    wire       vanish = (biased == 8'd0) | (~shift[9] & (shift[8:4] != 5'd0));
+
+    // integer, round and sticky bits, none shifted out
+    wire [39:0] shifted = {1'b1, value[22:0], 16'd0} >> shift[3:0];
+    wire [14:0] whole = shifted[39:25];
+    wire        increment = shifted[24] & ((shifted[23:0] != 24'd0) | whole[0]);
+
+    // round and negate in one add, -(m + i) = ~m + (1 - i)
+    wire [15:0] rounded = ({1'b0, whole} ^ {16{sign}}) + {15'd0, increment ^ sign};
+    wire        overflow = ~sign & rounded[15];
+
+    assign result = not_a_number ? 16'd0
+                  : saturate ? (sign ? 16'h8000 : 16'h7fff)
+                  : vanish ? 16'd0
+                  : overflow ? 16'h7fff
+                  : rounded;
+
+endmodule
diff --git a/rtl/int16_to_fp32.v b/rtl/int16_to_fp32.v
new file mode 100644
index 0000000..ad152c5
--- /dev/null
+++ b/rtl/int16_to_fp32.v
@@ -0,0 +1,36 @@
+module int16_to_fp32 (
+    input  [15:0] value,
+    input  [7:0]  exponent,
+    output [31:0] result
+);
+
+    // magnitude, where -32768 gives 0x8000
+    wire        sign = value[15];
+    wire [15:0] magnitude = sign ? ~value + 16'd1 : value;
+
+    // leading zeros
+    reg [3:0] leading_zeros;
+    integer   i;
+
+    always @(*) begin
+        leading_zeros = 4'd15;
+        for (i = 0; i < 16; i = i + 1) begin
+            if (magnitude[i]) begin
+                leading_zeros = 4'd15 - i[3:0];
+            end
+        end
+    end
+
+    wire [15:0] normalized = magnitude << leading_zeros;
+
+    // biased exponent of the result, -1 to 269
+    wire [9:0] biased = 10'd142 + {{2{exponent[7]}}, exponent} - {6'd0, leading_zeros};
+    wire       underflow = biased[9] | (biased == 10'd0);
+    wire       overflow = ~biased[9] & (biased[8:0] > 9'd254);
+
+    assign result = (magnitude == 16'd0) ? 32'd0
+                  : underflow ? {sign, 31'd0}
+                  : overflow ? {sign, 8'hff, 23'd0}
+                  : {sign, biased[7:0], normalized[14:0], 8'd0};
+
+endmodule
diff --git a/rtl/rsp_tile.v b/rtl/rsp_tile.v
index 8d051ba..2e723be 100644
--- a/rtl/rsp_tile.v
+++ b/rtl/rsp_tile.v
@@ -121,6 +121,10 @@ module rsp_tile #(
     wire        push_irq;
     wire [11:0] push_taps;
     wire [15:0] push_tag;
+    wire        push_in_format;
+    wire [7:0]  push_in_exponent;
+    wire        push_out_format;
+    wire [7:0]  push_out_exponent;
     wire [3:0]  queue_count;
     wire [2:0]  group_state0;
     wire [2:0]  group_state1;
@@ -150,6 +154,10 @@ module rsp_tile #(
         .push_irq         (push_irq),
         .push_taps        (push_taps),
         .push_tag         (push_tag),
+        .push_in_format   (push_in_format),
+        .push_in_exponent (push_in_exponent),
+        .push_out_format  (push_out_format),
+        .push_out_exponent (push_out_exponent),
         .queue_count      (queue_count),
         .group_state0     (group_state0),
         .group_state1     (group_state1),
@@ -165,6 +173,8 @@ module rsp_tile #(
     wire [1:0]  load_target;
     wire        load_group;
     wire [3:0]  load_log2n;
+    wire        load_format;
+    wire [7:0]  load_exponent;
     wire        load_finish;
     wire        kernel_start;
     wire [3:0]  kernel_code;
@@ -178,6 +188,8 @@ module rsp_tile #(
     wire        unload_group;
     wire [3:0]  unload_log2n;
     wire        unload_reversed;
+    wire        unload_format;
+    wire [7:0]  unload_exponent;
     wire        unload_finish;
 
     sequencer u_sequencer (
@@ -190,6 +202,10 @@ module rsp_tile #(
         .push_irq         (push_irq),
         .push_taps        (push_taps),
         .push_tag         (push_tag),
+        .push_in_format   (push_in_format),
+        .push_in_exponent (push_in_exponent),
+        .push_out_format  (push_out_format),
+        .push_out_exponent (push_out_exponent),
         .queue_count      (queue_count),
         .group_state0     (group_state0),
         .group_state1     (group_state1),
@@ -201,6 +217,8 @@ module rsp_tile #(
         .load_target      (load_target),
         .load_group       (load_group),
         .load_log2n       (load_log2n),
+        .load_format      (load_format),
+        .load_exponent    (load_exponent),
         .load_finish      (load_finish),
         .kernel_start     (kernel_start),
         .kernel_code      (kernel_code),
@@ -214,6 +232,8 @@ module rsp_tile #(
         .unload_group     (unload_group),
         .unload_log2n     (unload_log2n),
         .unload_reversed  (unload_reversed),
+        .unload_format    (unload_format),
+        .unload_exponent  (unload_exponent),
         .unload_finish    (unload_finish)
     );
 
@@ -235,6 +255,8 @@ module rsp_tile #(
         .load_start    (load_start),
         .load_target   (load_target),
         .load_log2n    (load_log2n),
+        .load_format   (load_format),
+        .load_exponent (load_exponent),
         .load_finish   (load_finish),
         .tlast_error   (tlast_error),
         .load_valid    (load_valid),
@@ -252,6 +274,8 @@ module rsp_tile #(
         .m_axis_tlast  (m_axis_tlast),
         .unload_start  (unload_start),
         .unload_log2n  (unload_log2n),
+        .unload_format (unload_format),
+        .unload_exponent (unload_exponent),
         .unload_finish (unload_finish),
         .unload_valid  (unload_valid),
         .unload_index  (unload_index),
diff --git a/rtl/sequencer.v b/rtl/sequencer.v
index 26ccfd7..ed4bcb8 100644
--- a/rtl/sequencer.v
+++ b/rtl/sequencer.v
@@ -9,6 +9,10 @@ module sequencer (
     input         push_irq,
     input  [11:0] push_taps,
     input  [15:0] push_tag,
+    input         push_in_format,
+    input  [7:0]  push_in_exponent,
+    input         push_out_format,
+    input  [7:0]  push_out_exponent,
     output [3:0]  queue_count,
 
     output [2:0]  group_state0,
@@ -22,6 +26,8 @@ module sequencer (
     output [1:0]  load_target,
     output        load_group,
     output [3:0]  load_log2n,
+    output        load_format,
+    output [7:0]  load_exponent,
     input         load_finish,
 
     output        kernel_start,
@@ -37,6 +43,8 @@ module sequencer (
     output        unload_group,
     output [3:0]  unload_log2n,
     output        unload_reversed,
+    output        unload_format,
+    output [7:0]  unload_exponent,
     input         unload_finish
 );
 
@@ -50,14 +58,15 @@ module sequencer (
     localparam [1:0] TARGET_TWIDDLE = 2'd1;
     localparam [1:0] TARGET_COEF = 2'd2;
 
-    localparam WIDTH = 37;
+    localparam WIDTH = 55;
 
     // descriptor queue, each entry on its own gated clock
     reg  [2:0]         write_pointer_q;
     reg  [2:0]         read_pointer_q;
     reg  [3:0]         count_q;
     wire [8*WIDTH-1:0] entries;
-    wire [WIDTH-1:0]   push_entry = {push_tag, push_taps, push_irq, push_log2n, push_kernel};
+    wire [WIDTH-1:0]   push_entry = {push_out_exponent, push_out_format, push_in_exponent, push_in_format,
+                                     push_tag, push_taps, push_irq, push_log2n, push_kernel};
 
     genvar i;
 
@@ -108,6 +117,10 @@ module sequencer (
     reg        loader_irq_q;
     reg [11:0] loader_taps_q;
     reg [15:0] loader_tag_q;
+    reg        loader_in_format_q;
+    reg [7:0]  loader_in_exponent_q;
+    reg        loader_out_format_q;
+    reg [7:0]  loader_out_exponent_q;
     reg        loader_active_q;
     reg        load_start_q;
     reg [1:0]  load_target_q;
@@ -120,6 +133,8 @@ module sequencer (
     reg [11:0] group_taps_q [0:1];
     reg [15:0] group_tag_q [0:1];
     reg        group_irq_q [0:1];
+    reg        group_out_format_q [0:1];
+    reg [7:0]  group_out_exponent_q [0:1];
     reg        twiddle_pending_q [0:1];
     reg        coef_pending_q [0:1];
 
@@ -143,6 +158,10 @@ module sequencer (
             loader_irq_q <= head[8];
             loader_taps_q <= head[20:9];
             loader_tag_q <= head[36:21];
+            loader_in_format_q <= head[37];
+            loader_in_exponent_q <= head[45:38];
+            loader_out_format_q <= head[46];
+            loader_out_exponent_q <= head[54:47];
         end
     end
 
@@ -180,6 +199,8 @@ module sequencer (
     assign load_target = load_target_q;
     assign load_group = load_group_q;
     assign load_log2n = loader_log2n_q;
+    assign load_format = loader_in_format_q;
+    assign load_exponent = loader_in_exponent_q;
 
     // engine
     reg        compute_group_q;
@@ -230,6 +251,8 @@ module sequencer (
     reg       unload_start_q;
     reg [3:0] unload_log2n_q;
     reg       unload_reversed_q;
+    reg       unload_format_q;
+    reg [7:0] unload_exponent_q;
 
     wire begin_unload = ~unloading_q & (state_q[unload_pointer_q] == UNLOADING);
 
@@ -253,6 +276,8 @@ module sequencer (
         if (begin_unload) begin
             unload_log2n_q <= group_log2n_q[unload_pointer_q];
             unload_reversed_q <= group_kernel_q[unload_pointer_q][3:1] == 3'd0;
+            unload_format_q <= group_out_format_q[unload_pointer_q];
+            unload_exponent_q <= group_out_exponent_q[unload_pointer_q];
         end
     end
 
@@ -260,6 +285,8 @@ module sequencer (
     assign unload_group = unload_pointer_q;
     assign unload_log2n = unload_log2n_q;
     assign unload_reversed = unload_reversed_q;
+    assign unload_format = unload_format_q;
+    assign unload_exponent = unload_exponent_q;
 
     // group states
     wire [1:0] load_event = {start_compute & next_group_q, start_compute & ~next_group_q};
@@ -315,6 +342,8 @@ module sequencer (
             group_taps_q[next_group_q] <= loader_taps_q;
             group_tag_q[next_group_q] <= loader_tag_q;
             group_irq_q[next_group_q] <= loader_irq_q;
+            group_out_format_q[next_group_q] <= loader_out_format_q;
+            group_out_exponent_q[next_group_q] <= loader_out_exponent_q;
         end
     end
 
diff --git a/rtl/stream_in.v b/rtl/stream_in.v
index b967b05..4e8463a 100644
--- a/rtl/stream_in.v
+++ b/rtl/stream_in.v
@@ -10,6 +10,8 @@ module stream_in (
     input          load_start,
     input  [1:0]   load_target,
     input  [3:0]   load_log2n,
+    input          load_format,
+    input  [7:0]   load_exponent,
     output         load_finish,
     output         tlast_error,
 
@@ -21,38 +23,45 @@ module stream_in (
     localparam [1:0] TARGET_TWIDDLE = 2'd1;
 
     reg         active_q;
+    reg         int16_q;
+    reg [7:0]   exponent_q;
+    reg         split_q;
+    reg         half_q;
     reg [9:0]   index_q;
     reg [9:0]   last_index_q;
     reg         load_valid_q;
     reg [9:0]   load_index_q;
     reg [127:0] load_data_q;
     reg         tlast_error_q;
-    reg [1:0]   finish_q;
+    reg [2:0]   finish_q;
 
     // frame length in beats, less one
-    wire [9:0] size_last = ~(10'h3ff << (load_log2n - 4'd1));
+    wire [9:0] size_last = ~(10'h3ff << (load_log2n - (load_format ? 4'd2 : 4'd1)));
     wire [9:0] frame_last = (load_target == TARGET_TWIDDLE) ? 10'd255 : size_last;
 
     wire accept = s_axis_tvalid & s_axis_tready;
     wire last_beat = index_q == last_index_q;
 
-    assign s_axis_tready = active_q & ~core_rst;
+    // an INT16 beat goes to the banks as two sample pairs, so no beat is taken while the second is written
+    assign s_axis_tready = active_q & ~split_q & ~core_rst;
 
     always @(posedge clk) begin
         if (core_rst) begin
             active_q <= 1'b0;
             load_valid_q <= 1'b0;
+            split_q <= 1'b0;
             tlast_error_q <= 1'b0;
-            finish_q <= 2'd0;
+            finish_q <= 3'd0;
         end else begin
             if (load_start) begin
                 active_q <= 1'b1;
             end else if (accept & last_beat) begin
                 active_q <= 1'b0;
             end
-            load_valid_q <= accept;
+            load_valid_q <= accept | split_q;
+            split_q <= accept & int16_q;
             tlast_error_q <= accept & (s_axis_tlast ^ last_beat);
-            finish_q <= {finish_q[0], accept & last_beat};
+            finish_q <= {finish_q[1:0], accept & last_beat};
         end
     end
 
@@ -60,18 +69,39 @@ module stream_in (
         if (load_start) begin
             index_q <= 10'd0;
             last_index_q <= frame_last;
+            int16_q <= load_format;
+            exponent_q <= load_exponent;
         end else if (accept) begin
             index_q <= index_q + 10'd1;
         end
-        load_index_q <= index_q;
-        load_data_q <= s_axis_tdata;
+        half_q <= split_q;
+        if (~split_q) begin
+            load_index_q <= index_q;
+            load_data_q <= s_axis_tdata;
+        end
     end
 
-    // finish once the last write has landed, two cycles after its beat
-    assign load_finish = finish_q[1];
+    // INT16 beat, low pair then high pair
+    wire [63:0]  pair = half_q ? load_data_q[127:64] : load_data_q[63:0];
+    wire [127:0] converted;
+
+    genvar part;
+
+    generate
+        for (part = 0; part < 4; part = part + 1) begin : g_convert
+            int16_to_fp32 u_int16_to_fp32 (
+                .value    (pair[16*part +: 16]),
+                .exponent (exponent_q),
+                .result   (converted[32*part +: 32])
+            );
+        end
+    endgenerate
+
+    // finish once the last write has landed, two cycles after its beat and one more for the second pair of an INT16 beat
+    assign load_finish = int16_q ? finish_q[2] : finish_q[1];
     assign tlast_error = tlast_error_q;
     assign load_valid = load_valid_q;
-    assign load_index = load_index_q;
-    assign load_data = load_data_q;
+    assign load_index = int16_q ? {load_index_q[8:0], half_q} : load_index_q;
+    assign load_data = int16_q ? converted : load_data_q;
 
 endmodule
diff --git a/rtl/stream_out.v b/rtl/stream_out.v
index 3d1446f..ad2fd26 100644
--- a/rtl/stream_out.v
+++ b/rtl/stream_out.v
@@ -10,6 +10,8 @@ module stream_out (
 
     input          unload_start,
     input  [3:0]   unload_log2n,
+    input          unload_format,
+    input  [7:0]   unload_exponent,
     output         unload_finish,
 
     output         unload_valid,
@@ -21,12 +23,16 @@ module stream_out (
     localparam [2:0] DEPTH = 3'd5;
 
     reg                  requesting_q;
+    reg                  int16_q;
+    reg  [7:0]           exponent_q;
     reg                  unload_valid_q;
     reg  [9:0]           index_q;
     reg  [9:0]           last_index_q;
     reg  [2:0]           reserved_q;
     reg  [2:0]           arrive_q;
     reg  [2:0]           arrive_last_q;
+    reg  [2:0]           arrive_high_q;
+    reg  [63:0]          low_q;
     reg  [DEPTH-1:0]     write_slot_q;
     reg  [DEPTH-1:0]     read_slot_q;
     reg  [DEPTH-1:0]     full_q;
@@ -37,11 +43,14 @@ module stream_out (
     wire [9:0] frame_last = ~(10'h3ff << (unload_log2n - 4'd1));
 
     // read requests, one per free slot, issued from registers
+    // the two reads of an INT16 beat share a slot, reserved by the first, and the second always follows it
     wire       pop = m_axis_tvalid & m_axis_tready;
     wire       request_last = unload_valid_q & (index_q == last_index_q);
     wire       more = requesting_q & ~request_last;
-    wire [2:0] reserved_next = reserved_q + {2'd0, unload_valid_q} - {2'd0, pop};
-    wire       issue = more & (reserved_next != DEPTH);
+    wire       request_low = unload_valid_q & int16_q & ~index_q[0];
+    wire       reserve = unload_valid_q & ~(int16_q & index_q[0]);
+    wire [2:0] reserved_next = reserved_q + {2'd0, reserve} - {2'd0, pop};
+    wire       issue = more & ((reserved_next != DEPTH) | request_low);
 
     always @(posedge clk) begin
         if (core_rst) begin
@@ -59,6 +68,8 @@ module stream_out (
         if (unload_start) begin
             index_q <= 10'd0;
             last_index_q <= frame_last;
+            int16_q <= unload_format;
+            exponent_q <= unload_exponent;
         end else if (unload_valid_q) begin
             index_q <= index_q + 10'd1;
         end
@@ -69,6 +80,8 @@ module stream_out (
 
     // read data arrives three cycles after its request
     wire capture = arrive_q[2];
+    wire capture_low = capture & int16_q & ~arrive_high_q[2];
+    wire fill = capture & ~capture_low;
 
     always @(posedge clk) begin
         if (core_rst) begin
@@ -77,8 +90,39 @@ module stream_out (
             arrive_q <= {arrive_q[1:0], unload_valid_q};
         end
         arrive_last_q <= {arrive_last_q[1:0], request_last};
+        arrive_high_q <= {arrive_high_q[1:0], index_q[0]};
     end
 
+    // INT16 beat, the first read's parts held for the second
+    wire [63:0] converted;
+
+    genvar part;
+
+    generate
+        for (part = 0; part < 4; part = part + 1) begin : g_convert
+            fp32_to_int16 u_fp32_to_int16 (
+                .value    (unload_data[32*part +: 32]),
+                .exponent (exponent_q),
+                .result   (converted[16*part +: 16])
+            );
+        end
+    endgenerate
+
+    wire low_clk;
+
+    clock_gate u_low_clock_gate (
+        .clk         (clk),
+        .enable      (capture_low),
+        .test_enable (scan_en),
+        .gated_clk   (low_clk)
+    );
+
+    always @(posedge low_clk) begin
+        low_q <= converted;
+    end
+
+    wire [127:0] beat = int16_q ? {converted, low_q} : unload_data;
+
     // skid slots
     always @(posedge clk) begin
         if (core_rst) begin
@@ -87,13 +131,13 @@ module stream_out (
             full_q <= 5'd0;
             unload_finish_q <= 1'b0;
         end else begin
-            if (capture) begin
+            if (fill) begin
                 write_slot_q <= {write_slot_q[DEPTH-2:0], write_slot_q[DEPTH-1]};
             end
             if (pop) begin
                 read_slot_q <= {read_slot_q[DEPTH-2:0], read_slot_q[DEPTH-1]};
             end
-            full_q <= (full_q | ({DEPTH{capture}} & write_slot_q)) & ~({DEPTH{pop}} & read_slot_q);
+            full_q <= (full_q | ({DEPTH{fill}} & write_slot_q)) & ~({DEPTH{pop}} & read_slot_q);
             unload_finish_q <= pop & m_axis_tlast;
         end
     end
@@ -107,13 +151,13 @@ module stream_out (
 
             clock_gate u_slot_clock_gate (
                 .clk         (clk),
-                .enable      (capture & write_slot_q[slot]),
+                .enable      (fill & write_slot_q[slot]),
                 .test_enable (scan_en),
                 .gated_clk   (slot_clk)
             );
 
             always @(posedge slot_clk) begin
-                slot_q <= {arrive_last_q[2], unload_data};
+                slot_q <= {arrive_last_q[2], beat};
             end
 
             assign slots[129*slot +: 129] = slot_q;
diff --git a/tb/README.rst b/tb/README.rst
index 713c80c..1269ad3 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -5,7 +5,8 @@ Top-level testbench
 only and checks it against the expected vectors in ``tests/cases``, which come
 from the reference model. It is written from the interface specification and
 does not look inside the design. Every output beat is compared bit for bit,
-together with ``m_axis_tlast`` of each frame.
+together with ``m_axis_tlast`` of each frame. Frame lengths follow the formats
+of each descriptor, so an INT16 frame is expected in N/4 beats.
 
 The bench runs from the project root. Each run is selected by plusargs:
 
@@ -25,8 +26,8 @@ Checks in every run
 -------------------
 
 Both resets are driven low at start and released. Each run then checks the
-reset value of every register and the CAPABILITY fields. The following are
-checked on every cycle after that:
+reset value of every register and the CAPABILITY fields, INT16 support
+included. The following are checked on every cycle after that:
 
 - no control output is unknown (``s_axis_tready``, ``m_axis_tvalid``, ``irq``,
   the AXI4-Lite readies and valids, and the qualified data and responses);
@@ -42,7 +43,11 @@ checked on every cycle after that:
   that the register file gave before the reset took effect, which reaches the
   port at the next ``lite_clk`` edge;
 - no input beat is taken after a core reset until a descriptor is pushed, and
-  no output beat comes that the descriptors do not call for.
+  no output beat comes that the descriptors do not call for;
+- INT16 beats are taken on ``s_axis`` at most one every two ``clk`` cycles,
+  across frame boundaries too. They are sent on ``m_axis`` at the same rate,
+  except that beats buffered while the receiver stalled can follow each other,
+  at most one for each cycle that the frame was stalled.
 
 The bench models both two-flop reset synchronizers and the two ``clk``
 registers that follow the core one, so the reset windows are judged at exactly
@@ -91,7 +96,7 @@ run                 what it covers
 ``fir_corr``        the ``fir`` and ``corr`` cases with light back-pressure, then              R13
                     ``filter_edges``: FIR and CORR at one tap on 2,048 points, at T = N,
                     at 2,048 taps on 16 points and at 5 taps, and complex multiply at 16
-                    and 2,048 points
+                    and 2,048 points. Then the ``cmul`` case.
 ``cmul``            complex multiply with FP special values                                    
 ``pulse``           pulse compression at 2,048, 1,024 and 512 points                           R5
 ``table_reload``    new reference and new taps queued behind running kernels, full rate.       R4
@@ -107,6 +112,15 @@ run                 what it covers
                     frame unloads and waits, UNLOADING, for its last beat; four 16-point
                     FFTs with the output held for 1,000 cycles in mid-frame; a mixed
                     sequence with the output stalled 90% of the time
+``int16``           ``int16_mix``, FP32 and INT16 frames alternating in every combination      R6
+                    of input and output format, with random back-pressure on both
+                    streams, then again with the output stalled 90% of the time so that
+                    frames of either format wait at the loader, in both groups and at the
+                    output. ``int16_tone`` at full rate, a full-scale tone with 4 LSB of
+                    noise through a 2,048-point FFT and a second transform. Then
+                    ``int16_edges``, the conversions at their edges through complex
+                    multiply. Prints how many INT16 beats each stream carried and their
+                    closest spacing, and fails if a stream carried none.
 ``reset_core``      ``rst_n`` alone in mid-traffic, swept one ``clk`` cycle at a time over      R2, R12,
                     the whole hand-over of a write (IRQ_ENABLE), a DESC_PUSH and a read,        R14
                     over a write (IRQ_ENABLE) that waits behind a read of ID whose
@@ -134,16 +148,18 @@ run                 what it covers
                     that the core, the registers and ``irq`` carry on.
 ``errors``          unmapped offsets, address bits 1:0, writes to read-only registers, byte    R6
                     strobes, write and read in one cycle and AW, W and AR in every order,
-                    27 invalid descriptors (each reserved field among them), queue full
-                    and full with an invalid push, IRQ_ENABLE masking and write-one-to-clear
-                    with strobes, ``tlast`` early, missing and late, and descriptors valid
-                    at the edges (one-beat coefficient load, ignored tap count, a push of
-                    the staged descriptor again)
+                    38 invalid descriptors (each reserved field, an exponent whose format
+                    is FP32, and each format and exponent on both table loads among them),
+                    queue full and full with an invalid push, IRQ_ENABLE masking and
+                    write-one-to-clear with strobes, ``tlast`` early, missing and late,
+                    also on INT16 frames, and descriptors valid at the edges (one-beat
+                    coefficient load, INT16 at ``in_exponent`` -128 and ``out_exponent``
+                    127, ignored tap count, a push of the staged descriptor again)
 ==================  =========================================================================  ========
 
-The sign-off configuration runs twelve entries, its limit: the runs above with
-``reset_core`` twice, once for each ``lite_clk`` phase, and both phases spread
-over the rest.
+The sign-off configuration runs twelve entries, its limit: the runs above
+except ``cmul``, whose case ``fir_corr`` runs, with ``reset_core`` twice, once
+for each ``lite_clk`` phase, and both phases spread over the rest.
 
 The unload-order part of ``flow_control`` and the shorter resets of
 ``reset_core`` were each run once against a changed copy of the RTL, to see
@@ -152,9 +168,20 @@ frame is still being sent, the unload-order part fails on mismatched beats.
 With the register file armed by the core reset instead of by a low request,
 so that a request left over from before the reset is performed again,
 ``reset_core`` fails on IRQ_ENABLE and, with the long resets taken out, on
-DESC_ERROR. The findings R7 to R10 are covered by the layout and sign-off
-runs, R8 and the table-bank collision of R4 also by assertions inside the
-design, which a port-level bench cannot see.
+DESC_ERROR.
+
+The INT16 checks were each seen to fail once on a bad input. A flipped bit in
+a copy of the ``int16_tone`` output fails the frame compare, and FP32 lengths
+for the INT16 frames of ``int16_mix`` fail on ``m_axis_tlast``. With the FP32
+beats of ``fft_sizes`` taken for INT16 beats, the rate checks fail on both
+streams. A valid INT16 descriptor in the list of invalid ones, and an
+``out_exponent`` of -128 on one of the frames expected to be zero, each fail
+``errors``. The base RTL fails the CAPABILITY check and refuses the first INT16
+descriptor of ``errors``.
+
+The findings R7 to R10 are covered by the layout and sign-off runs, R8 and
+the table-bank collision of R4 also by assertions inside the design, which a
+port-level bench cannot see.
 
 The readies rules were run against the RTL of commit ``e94b6bc``, before the
 core reset was delayed. There the core reset is the synchronizer's output, so
@@ -221,5 +248,8 @@ Not covered
 Request collisions whose cycle cannot be forced from the ports are not aimed
 at: an IRQ_STATUS clear meeting a new event on the same bit, a push meeting a
 slot freed by the loader, and two completions in one cycle. DONE_COUNT is not
-run to its wrap at 65,536, and FIR or CORR at the largest tap count is not run
-because of its length.
+run to its wrap at 65,536, and FIR or CORR with 2,048 taps on 2,048 points is
+not run because of its length. The reset runs alternate FP32 and INT16
+transforms from trial to trial (case ``int16_small``), so resets meet INT16
+output beats. A reset between the two cycles of an INT16 input beat is not
+aimed at, because the input sweep falls in the twiddle load.
diff --git a/tb/rsp_tile_tb.sv b/tb/rsp_tile_tb.sv
index b4b0bbf..418ee60 100644
--- a/tb/rsp_tile_tb.sv
+++ b/tb/rsp_tile_tb.sv
@@ -361,14 +361,24 @@ module rsp_tile_tb;
     return word[3:0] <= 4'd5;
   endfunction
 
+  // INT16 frames carry four samples a beat, table frames are always FP32
   function automatic int input_frame(input logic [63:0] word);
-    if (word[3:0] <= 4'd5 || word[3:0] == 4'd9) return 1 << (word[7:4] - 1);
+    if (is_compute(word)) return 1 << (word[7:4] - (word[9] ? 2 : 1));
+    if (word[3:0] == 4'd9) return 1 << (word[7:4] - 1);
     if (word[3:0] == 4'd8) return 256;
     return 0;
   endfunction
 
   function automatic int output_frame(input logic [63:0] word);
-    return is_compute(word) ? 1 << (word[7:4] - 1) : 0;
+    return is_compute(word) ? 1 << (word[7:4] - (word[10] ? 2 : 1)) : 0;
+  endfunction
+
+  function automatic bit input_int16(input logic [63:0] word);
+    return is_compute(word) && word[9];
+  endfunction
+
+  function automatic bit output_int16(input logic [63:0] word);
+    return is_compute(word) && word[10];
   endfunction
 
   function automatic logic [63:0] with_tag(input logic [63:0] word, input logic [15:0] tag, input bit irq_on_done);
@@ -431,12 +441,16 @@ module rsp_tile_tb;
   int plan_data [MaxPlan];
   int plan_input_start [MaxPlan];
   int plan_output_start [MaxPlan];
+  bit plan_zero_output [MaxPlan];
   int source_map [MaxBeats];
   logic source_last [MaxBeats];
+  bit source_int16 [MaxBeats];
   int source_total = 0;
   int sink_map [MaxBeats];
   logic sink_last [MaxBeats];
   logic sink_irq [MaxBeats];
+  bit sink_int16 [MaxBeats];
+  bit sink_zero [MaxBeats];
   int sink_total = 0;
 
   function automatic void plan_clear();
@@ -446,9 +460,16 @@ module rsp_tile_tb;
   function automatic void plan_add_word(input logic [63:0] word, input int index);
     plan_word[plan_count] = word;
     plan_data[plan_count] = index;
+    plan_zero_output[plan_count] = 1'b0;
     plan_count++;
   endfunction
 
+  // for INT16 output frames that must round to zero, fed with the input beats of any case descriptor
+  function automatic void plan_add_zero_output(input logic [63:0] word, input int index);
+    plan_add_word(word, index);
+    plan_zero_output[plan_count - 1] = 1'b1;
+  endfunction
+
   function automatic void plan_add(input int index);
     plan_add_word(case_descriptor[index], index);
   endfunction
@@ -463,6 +484,7 @@ module rsp_tile_tb;
       for (int b = 0; b < beats; b++) begin
         source_map[source_total] = case_input_start[plan_data[k]] + b;
         source_last[source_total] = b == beats - 1;
+        source_int16[source_total] = input_int16(plan_word[k]);
         source_total++;
       end
       plan_output_start[k] = sink_total;
@@ -471,6 +493,8 @@ module rsp_tile_tb;
         sink_map[sink_total] = case_output_start[plan_data[k]] + b;
         sink_last[sink_total] = b == beats - 1;
         sink_irq[sink_total] = b == beats - 1 && plan_word[k][8];
+        sink_int16[sink_total] = output_int16(plan_word[k]);
+        sink_zero[sink_total] = plan_zero_output[k];
         sink_total++;
       end
     end
@@ -486,6 +510,10 @@ module rsp_tile_tb;
   int mismatches = 0;
   longint frame_end_cycle [MaxPlan];
   longint output_beats_in_lite_reset = 0;
+  longint output_int16_cycle = 0;
+  longint output_int16_closest = 1 << 30;
+  int output_int16_beats = 0;
+  int output_int16_stalls = 0;
 
   task automatic sink_arm();
     sink_next = 0;
@@ -495,15 +523,31 @@ module rsp_tile_tb;
   endtask
 
   always @(posedge clk) begin
+    logic [127:0] expected;
     if (checks_armed && m_axis_tvalid === 1'b1 && m_axis_tready && !core_in_reset) begin
       if (sink_next >= sink_limit) begin
         fail($sformatf("unexpected output beat %032h", m_axis_tdata));
       end else begin
-        if (m_axis_tdata !== case_output[sink_map[sink_next]]) begin
+        expected = sink_zero[sink_next] ? '0 : case_output[sink_map[sink_next]];
+        if (m_axis_tdata !== expected) begin
           mismatches++;
           if (mismatches <= 4)
             $display("mismatch: case %s output beat %0d (frame %0d): expected %032h, got %032h",
-                     case_name, sink_map[sink_next], sink_frames, case_output[sink_map[sink_next]], m_axis_tdata);
+                     case_name, sink_map[sink_next], sink_frames, expected, m_axis_tdata);
+        end
+        // INT16 beats come at most one every two cycles, but beats buffered while the receiver stalled may follow each
+        // other, one for each stalled cycle of the frame
+        if (sink_int16[sink_next]) begin
+          if (output_int16_beats > 0 && cycle - output_int16_cycle < 2) begin
+            if (output_int16_stalls == 0)
+              fail($sformatf("case %s output beat %0d: INT16 beat sent in the cycle after the previous one, with no stall to account for it",
+                             case_name, sink_map[sink_next]));
+            output_int16_stalls--;
+          end
+          if (output_int16_beats > 0 && cycle - output_int16_cycle < output_int16_closest)
+            output_int16_closest = cycle - output_int16_cycle;
+          output_int16_cycle = cycle;
+          output_int16_beats++;
         end
         if (m_axis_tlast !== sink_last[sink_next])
           fail($sformatf("case %s output beat %0d: m_axis_tlast %b, expected %b", case_name, sink_map[sink_next], m_axis_tlast, sink_last[sink_next]));
@@ -512,11 +556,14 @@ module rsp_tile_tb;
           if (mismatches != 0) fail($sformatf("case %s: output frame %0d differs from the model in %0d beats", case_name, sink_frames, mismatches));
           frame_end_cycle[sink_frames] = cycle;
           sink_frames++;
+          output_int16_stalls = 0;
           if (sink_irq[sink_next]) irq_allowed = 1'b1;
         end
         sink_next++;
       end
     end
+    if (checks_armed && m_axis_tvalid === 1'b1 && !m_axis_tready && !core_in_reset && sink_next < sink_limit && sink_int16[sink_next])
+      output_int16_stalls++;
     if (core_in_reset) sink_limit = sink_next;
     m_axis_tready <= !sink_hold && !chance(sink_stall);
   end
@@ -534,6 +581,11 @@ module rsp_tile_tb;
   bit source_dma = 1'b0;
   longint source_accept_cycle = 0;
   longint plan_first_beat_cycle [MaxPlan];
+  int source_beat = 0;
+  bit source_beat_int16 = 1'b0;
+  longint input_int16_cycle = 0;
+  longint input_int16_closest = 1 << 30;
+  int input_int16_beats = 0;
 
   task automatic send_beats(input int first, input int count);
     bit accepted;
@@ -546,6 +598,8 @@ module rsp_tile_tb;
       s_axis_tvalid = 1'b1;
       s_axis_tdata = case_input[source_map[b]];
       s_axis_tlast = source_last[b];
+      source_beat = source_map[b];
+      source_beat_int16 = source_int16[b];
       accepted = 1'b0;
       while (!accepted && !source_abort) begin
         @(posedge clk);
@@ -560,6 +614,17 @@ module rsp_tile_tb;
     s_axis_tvalid = 1'b0;
   endtask
 
+  always @(posedge clk) begin
+    if (checks_armed && s_axis_tvalid && s_axis_tready === 1'b1 && !core_in_reset && source_beat_int16) begin
+      if (input_int16_beats > 0 && cycle - input_int16_cycle < 2)
+        fail($sformatf("case %s input beat %0d: INT16 beat taken in the cycle after the previous one", case_name, source_beat));
+      if (input_int16_beats > 0 && cycle - input_int16_cycle < input_int16_closest)
+        input_int16_closest = cycle - input_int16_cycle;
+      input_int16_cycle = cycle;
+      input_int16_beats++;
+    end
+  end
+
   // a DMA that sends a compute frame only after the previous compute frame's output has arrived
   task automatic feed_plan(input bit dma);
     int previous;
@@ -998,8 +1063,8 @@ module rsp_tile_tb;
     expect_register(AddrId, IdValue);
     read_register(AddrCapability, capability);
     elements = capability[3:0];
-    if (elements < 3 || elements > 5 || capability[31:4] != 28'h000_0B84)
-      fail($sformatf("CAPABILITY %08h, expected 3 to 5 elements, depth 4, queue 8, largest log2 N 11, no INT16", capability));
+    if (elements < 3 || elements > 5 || capability[31:4] != 28'h000_1B84)
+      fail($sformatf("CAPABILITY %08h, expected 3 to 5 elements, depth 4, queue 8, largest log2 N 11, INT16 streams", capability));
     expect_register(AddrStatus, 32'h0);
     expect_register(AddrIrqStatus, 32'h0);
     expect_register(AddrIrqEnable, 32'h0);
@@ -1188,19 +1253,51 @@ module rsp_tile_tb;
     check_after_plan(32'h0);
   endtask
 
+  // INT16 frames
+
+  task automatic test_int16();
+    write_register(AddrIrqEnable, IrqDone, Okay);
+    irq_check = 1'b1;
+
+    // formats alternating under back-pressure on both streams, then with the output stalled so that frames of
+    // either format wait at the loader, in both groups and at the output
+    source_gap = 30;
+    sink_stall = 30;
+    run_case("int16_mix");
+    source_gap = 0;
+    sink_stall = 90;
+    run_case("int16_mix");
+
+    // full-scale tone at full rate, then the conversions at their edges
+    sink_stall = 0;
+    run_case("int16_tone");
+    source_gap = 5;
+    sink_stall = 5;
+    run_case("int16_edges");
+
+    $display("int16: %0d input and %0d output INT16 beats, closest %0d and %0d cycles apart",
+             input_int16_beats, output_int16_beats, input_int16_closest, output_int16_closest);
+    if (input_int16_beats == 0 || output_int16_beats == 0) fail("int16: no INT16 beat seen on one of the streams");
+  endtask
+
   // errors
 
   logic [11:0] unmapped_offsets [8] = '{12'h01C, 12'h02C, 12'h030, 12'h03C, 12'h100, 12'h400, 12'h800, 12'hFFC};
 
-  // unknown kernel codes, sizes out of range, tap counts out of range, then each reserved field
-  logic [63:0] invalid_descriptors [27] = '{
+  // unknown kernel codes, sizes out of range, tap counts out of range, each reserved field, an exponent with its
+  // format FP32, then formats and exponents on table loads
+  logic [63:0] invalid_descriptors [38] = '{
     64'h0000_0000_0000_0046, 64'h0000_0000_0000_0047, 64'h0000_0000_0000_004A, 64'h0000_0000_0000_004F,
     64'h0000_0000_0000_0030, 64'h0000_0000_0000_00C0, 64'h0000_0000_0000_00F1, 64'h0000_0000_0000_0004,
     64'h0000_0000_0000_0035, 64'h0000_0000_0000_0009, 64'h0000_0000_0000_00C9,
     64'h0000_0000_0000_0062, 64'h0000_0000_0000_0063, 64'h0000_0801_0000_0062, 64'h0000_0FFF_0000_0063,
-    64'h0000_0000_0000_0240, 64'h0000_0000_0000_0440, 64'h0000_0000_0000_0840, 64'h0000_0000_0000_8040,
-    64'h0000_0000_0001_0040, 64'h0000_0000_0080_0040, 64'h0000_0000_0100_0040, 64'h0000_0000_8000_0040,
-    64'h0000_1000_0000_0040, 64'h0000_8000_0000_0040, 64'h0000_0000_0000_0208, 64'h0000_4000_0000_0008
+    64'h0000_0000_0000_0840, 64'h0000_0000_0000_8040, 64'h0000_0000_0000_0E40,
+    64'h0000_1000_0000_0040, 64'h0000_8000_0000_0640, 64'h0000_4000_0000_0008,
+    64'h0000_0000_0001_0040, 64'h0000_0000_0080_0041, 64'h0000_0000_0100_0044, 64'h0000_0000_8000_0045,
+    64'h0000_0005_0100_0242, 64'h0000_0005_7F00_0243, 64'h0000_0000_00FF_0440,
+    64'h0000_0000_0000_0208, 64'h0000_0000_0000_0408, 64'h0000_0000_0001_0008, 64'h0000_0000_8000_0008,
+    64'h0000_0000_7F80_0608, 64'h0000_0000_0000_0249, 64'h0000_0000_0000_0449, 64'h0000_0000_0080_0049,
+    64'h0000_0000_0100_0049, 64'h0000_0000_0101_06B9
   };
 
   task automatic same_cycle(input logic [31:0] value);
@@ -1246,10 +1343,16 @@ module rsp_tile_tb;
     expect_register(AddrDescWord1, value);
   endtask
 
-  task automatic run_frames_with_tlast(input int early, input int missing, input logic [31:0] errors);
+  task automatic run_frames_with_tlast(input int early, input int missing, input logic [31:0] errors,
+                                       input bit int16 = 1'b0);
     plan_clear();
-    plan_add_word(with_tag(case_descriptor[1], 16'h0200, 1'b0), 1);
-    plan_add_word(with_tag(case_descriptor[2], 16'h0201, 1'b0), 2);
+    if (int16) begin
+      plan_add_zero_output(64'h0200_0000_7F80_0640, 1);
+      plan_add_zero_output(64'h0201_0000_7F80_0641, 2);
+    end else begin
+      plan_add_word(with_tag(case_descriptor[1], 16'h0200, 1'b0), 1);
+      plan_add_word(with_tag(case_descriptor[2], 16'h0201, 1'b0), 2);
+    end
     plan_finish();
     if (early >= 0) source_last[early] = 1'b1;
     if (missing >= 0) source_last[missing] = 1'b0;
@@ -1285,7 +1388,7 @@ module rsp_tile_tb;
     write_register(AddrDoneCount, 32'hFFFF_FFFF, Okay);
     write_register(AddrLastTag, 32'hFFFF_FFFF, Okay);
     expect_register(AddrId, IdValue);
-    expect_register(AddrCapability, {28'h000_0B84, 4'(elements)});
+    expect_register(AddrCapability, {28'h000_1B84, 4'(elements)});
     expect_register(AddrStatus, 32'h0);
     expect_register(AddrDoneCount, 32'h0);
     expect_register(AddrLastTag, 32'h0);
@@ -1386,10 +1489,21 @@ module rsp_tile_tb;
     run_frames_with_tlast(8, 7, IrqTlast);
     run_frames_with_tlast(-1, 15, IrqTlast);
 
-    // valid at the edges: a one-beat coefficient load, ignored tap count, the staged descriptor pushed again
+    // two 4-beat INT16 frames, then the same from a sender that frames them as FP32
+    run_frames_with_tlast(-1, -1, 32'h0, 1'b1);
+    run_frames_with_tlast(-1, 3, IrqTlast, 1'b1);
+
+    // valid at the edges: a one-beat coefficient load, INT16 at the exponent limits, ignored tap count, the staged
+    // descriptor pushed again
     write_register(AddrIrqEnable, IrqDone, Okay);
     plan_clear();
     plan_add_word(64'h0000_0003_0000_0019, 1);
+
+    // INT16 inputs scaled by 2^-128, and any result below 2^126 scaled by 2^-127, round to zero, so both output
+    // frames are zero.
+    plan_add_zero_output(64'h0002_0000_7F80_0640, 1);
+    plan_add_zero_output(64'h0003_0000_7F00_0441, 1);
+
     word = {case_descriptor[1][63:44], 12'hFFF, case_descriptor[1][31:9], 1'b0, case_descriptor[1][7:0]};
     plan_add_word(word, 1);
     word[8] = 1'b1;
@@ -1397,8 +1511,7 @@ module rsp_tile_tb;
     plan_finish();
     sink_arm();
     start_source(1'b0);
-    push_descriptor(plan_word[0], Okay);
-    push_descriptor(plan_word[1], Okay);
+    for (int k = 0; k < 4; k++) push_descriptor(plan_word[k], Okay);
     write_strobed(AddrDescWord0, 32'h0000_0100, 4'b0010, Okay);
     write_strobed(AddrDescPush, 32'h0, 4'b1000, Okay);
     compute_pushed++;
@@ -1434,7 +1547,8 @@ module rsp_tile_tb;
     longint answered;
     int hold;
 
-    // traffic: a twiddle load and a 16-point transform
+    // traffic: a twiddle load and a 16-point transform, INT16 in every other trial
+    load_case(core_trials % 2 == 1 ? "int16_small" : "small");
     plan_clear();
     plan_add(0);
     plan_add_word(with_tag(case_descriptor[1], 16'h0001, 1'b1), 1);
@@ -1663,7 +1777,8 @@ module rsp_tile_tb;
     int hold;
     int frame;
 
-    // traffic: one 16-point transform on slow streams
+    // traffic: one 16-point transform on slow streams, INT16 in every other trial
+    load_case(lite_trials % 2 == 1 ? "int16_small" : "small");
     frame = 1 + lite_trials % 3;
     plan_clear();
     plan_add_word(with_tag(case_descriptor[frame], 16'(16'h0300 + lite_trials), 1'b0), frame);
@@ -1780,6 +1895,15 @@ module rsp_tile_tb;
     if (test_name == "fir_corr") begin
       test_cases("fir", "corr", 5, 5);
       run_case("filter_edges");
+      run_case("cmul");
+      test_finished = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (test_started);
+    if (test_name == "int16") begin
+      test_int16();
       test_finished = 1'b1;
     end
   end
@@ -1833,7 +1957,7 @@ module rsp_tile_tb;
       "fft_sizes", "ifft_sizes", "table_reload", "errors": watchdog_limit = 100000;
       "fir_corr": watchdog_limit = 250000;
       "cmul": watchdog_limit = 50000;
-      "flow_control", "reset_lite": watchdog_limit = 150000;
+      "flow_control", "reset_lite", "int16": watchdog_limit = 150000;
       "reset_core": watchdog_limit = 250000;
       default: fail($sformatf("unknown test %s", test_name));
     endcase
