module ctrl_regs #(
    parameter NUM_ELEMENTS = 4
) (
    input             clk,
    input             core_rst,
    input             lite_rst,

    input             lite_req,
    input             lite_write,
    input      [9:0]  lite_addr,
    input      [31:0] lite_wdata,
    input      [3:0]  lite_wstrb,
    output            core_ack,
    output            core_error,
    output     [31:0] core_rdata,

    output            push_valid,
    output     [3:0]  push_kernel,
    output     [3:0]  push_log2n,
    output            push_irq,
    output     [11:0] push_taps,
    output     [15:0] push_tag,
    input      [3:0]  queue_count,

    input      [2:0]  group_state0,
    input      [2:0]  group_state1,
    input             tile_busy,
    input      [1:0]  completion_count,
    input      [15:0] completion_tag,
    input             completion_irq,
    input             tlast_error,

    output            irq
);

    localparam [31:0] ID_VALUE = 32'h52535054;
    localparam [3:0]  ELEMENT_FIELD = NUM_ELEMENTS;
    localparam [31:0] CAPABILITY_VALUE = {15'd0, 1'b0, 4'd11, 4'd8, 4'd4, ELEMENT_FIELD};

    reg        armed_q;
    reg        ack_q;
    reg        error_q;
    reg [31:0] rdata_q;
    reg [31:0] desc_word0_q;
    reg [31:0] desc_word1_q;
    reg        push_valid_q;
    reg [3:0]  irq_status_q;
    reg [3:0]  irq_enable_q;
    reg        irq_q;
    reg [15:0] done_count_q;
    reg [15:0] last_tag_q;

    // handshake
    // a request still high when this side leaves reset was handed over before the reset, so it is answered with an error and not performed
    wire request = lite_req & ~ack_q;
    wire perform = request & armed_q;
    wire stale = request & ~armed_q;

    always @(posedge clk) begin
        if (core_rst | lite_rst) begin
            armed_q <= 1'b0;
            ack_q <= 1'b0;
        end else begin
            if (~lite_req) begin
                armed_q <= 1'b1;
            end
            ack_q <= lite_req;
        end
    end

    assign core_ack = ack_q;
    assign core_error = error_q;
    assign core_rdata = rdata_q;

    // address decode
    wire       in_range = lite_addr[9:4] == 6'd0;
    wire [3:0] word = lite_addr[3:0];
    wire       select_id = in_range & (word == 4'd0);
    wire       select_capability = in_range & (word == 4'd1);
    wire       select_status = in_range & (word == 4'd2);
    wire       select_irq_status = in_range & (word == 4'd3);
    wire       select_irq_enable = in_range & (word == 4'd4);
    wire       select_done_count = in_range & (word == 4'd5);
    wire       select_last_tag = in_range & (word == 4'd6);
    wire       select_word0 = in_range & (word == 4'd8);
    wire       select_word1 = in_range & (word == 4'd9);
    wire       select_push = in_range & (word == 4'd10);
    wire       mapped = select_id | select_capability | select_status | select_irq_status | select_irq_enable | select_done_count | select_last_tag | select_word0 | select_word1 | select_push;

    wire write_access = perform & lite_write;
    wire read_access = perform & ~lite_write;
    wire any_strobe = lite_wstrb != 4'd0;
    wire [31:0] strobe_mask = {{8{lite_wstrb[3]}}, {8{lite_wstrb[2]}}, {8{lite_wstrb[1]}}, {8{lite_wstrb[0]}}};

    // descriptor check
    wire [3:0]  kernel = desc_word0_q[3:0];
    wire [3:0]  log2n = desc_word0_q[7:4];
    wire [11:0] taps = desc_word1_q[11:0];
    wire        reserved_clear = (desc_word0_q[31:9] == 23'd0) & (desc_word1_q[15:12] == 4'd0);
    wire        compute_size = (log2n >= 4'd4) & (log2n <= 4'd11);
    wire        coef_size = (log2n >= 4'd1) & (log2n <= 4'd11);
    wire        taps_legal = (taps != 12'd0) & (taps <= 12'd2048);
    reg         kernel_legal;

    always @(*) begin
        case (kernel)
            4'd0, 4'd1, 4'd4, 4'd5: kernel_legal = compute_size;
            4'd2, 4'd3: kernel_legal = compute_size & taps_legal;
            4'd8: kernel_legal = 1'b1;
            4'd9: kernel_legal = coef_size;
            default: kernel_legal = 1'b0;
        endcase
    end

    wire descriptor_valid = reserved_clear & kernel_legal;
    wire queue_full = queue_count[3];
    wire push_write = write_access & select_push & any_strobe;
    wire push_accepted = push_write & descriptor_valid & ~queue_full;
    wire push_overflow = push_write & queue_full;
    wire push_invalid = push_write & ~descriptor_valid;

    // response
    reg [31:0] read_value;

    always @(*) begin
        read_value = 32'd0;
        if (select_id) begin
            read_value = ID_VALUE;
        end
        if (select_capability) begin
            read_value = CAPABILITY_VALUE;
        end
        if (select_status) begin
            read_value = {17'd0, group_state1, 1'b0, group_state0, 2'd0, tile_busy, queue_full, queue_count};
        end
        if (select_irq_status) begin
            read_value = {28'd0, irq_status_q};
        end
        if (select_irq_enable) begin
            read_value = {28'd0, irq_enable_q};
        end
        if (select_done_count) begin
            read_value = {16'd0, done_count_q};
        end
        if (select_last_tag) begin
            read_value = {16'd0, last_tag_q};
        end
        if (select_word0) begin
            read_value = desc_word0_q;
        end
        if (select_word1) begin
            read_value = desc_word1_q;
        end
    end

    always @(posedge clk) begin
        if (read_access) begin
            rdata_q <= read_value;
        end else if (stale) begin
            rdata_q <= 32'd0;
        end
        if (perform) begin
            error_q <= ~mapped | push_overflow | push_invalid;
        end else if (stale) begin
            error_q <= 1'b1;
        end
    end

    // descriptor staging and push
    always @(posedge clk) begin
        if (core_rst) begin
            desc_word0_q <= 32'd0;
            desc_word1_q <= 32'd0;
            push_valid_q <= 1'b0;
        end else begin
            if (write_access & select_word0) begin
                desc_word0_q <= (desc_word0_q & ~strobe_mask) | (lite_wdata & strobe_mask);
            end
            if (write_access & select_word1) begin
                desc_word1_q <= (desc_word1_q & ~strobe_mask) | (lite_wdata & strobe_mask);
            end
            push_valid_q <= push_accepted;
        end
    end

    assign push_valid = push_valid_q;
    assign push_kernel = kernel;
    assign push_log2n = log2n;
    assign push_irq = desc_word0_q[8];
    assign push_taps = taps;
    assign push_tag = desc_word1_q[31:16];

    // interrupts, a new event wins over a clear in the same cycle
    wire [3:0] irq_set = {push_invalid, tlast_error, push_overflow, completion_irq};
    wire [3:0] irq_clear = (write_access & select_irq_status & lite_wstrb[0]) ? lite_wdata[3:0] : 4'd0;

    always @(posedge clk) begin
        if (core_rst) begin
            irq_status_q <= 4'd0;
            irq_enable_q <= 4'd0;
            irq_q <= 1'b0;
        end else begin
            irq_status_q <= (irq_status_q & ~irq_clear) | irq_set;
            if (write_access & select_irq_enable & lite_wstrb[0]) begin
                irq_enable_q <= lite_wdata[3:0];
            end
            irq_q <= (irq_status_q & irq_enable_q) != 4'd0;
        end
    end

    assign irq = irq_q;

    // completions
    always @(posedge clk) begin
        if (core_rst) begin
            done_count_q <= 16'd0;
            last_tag_q <= 16'd0;
        end else if (completion_count != 2'd0) begin
            done_count_q <= done_count_q + {14'd0, completion_count};
            last_tag_q <= completion_tag;
        end
    end

endmodule
