module stream_out (
    input          clk,
    input          core_rst,
    input          scan_en,

    output [127:0] m_axis_tdata,
    output         m_axis_tvalid,
    input          m_axis_tready,
    output         m_axis_tlast,

    input          unload_start,
    input  [3:0]   unload_log2n,
    output         unload_finish,

    output         unload_valid,
    output [9:0]   unload_index,
    input  [127:0] unload_data
);

    // a slot turns round in five cycles (request, three of read latency, accept), so five slots keep the stream at full rate
    localparam [2:0] DEPTH = 3'd5;

    reg                  requesting_q;
    reg                  unload_valid_q;
    reg  [9:0]           index_q;
    reg  [9:0]           last_index_q;
    reg  [2:0]           reserved_q;
    reg  [2:0]           arrive_q;
    reg  [2:0]           arrive_last_q;
    reg  [DEPTH-1:0]     write_slot_q;
    reg  [DEPTH-1:0]     read_slot_q;
    reg  [DEPTH-1:0]     full_q;
    wire [129*DEPTH-1:0] slots;
    reg                  unload_finish_q;

    // frame length in beats, less one
    wire [9:0] frame_last = ~(10'h3ff << (unload_log2n - 4'd1));

    // read requests, one per free slot, issued from registers
    wire       pop = m_axis_tvalid & m_axis_tready;
    wire       request_last = unload_valid_q & (index_q == last_index_q);
    wire       more = requesting_q & ~request_last;
    wire [2:0] reserved_next = reserved_q + {2'd0, unload_valid_q} - {2'd0, pop};
    wire       issue = more & (reserved_next != DEPTH);

    always @(posedge clk) begin
        if (core_rst) begin
            requesting_q <= 1'b0;
            unload_valid_q <= 1'b0;
            reserved_q <= 3'd0;
        end else begin
            requesting_q <= unload_start | more;
            unload_valid_q <= issue;
            reserved_q <= reserved_next;
        end
    end

    always @(posedge clk) begin
        if (unload_start) begin
            index_q <= 10'd0;
            last_index_q <= frame_last;
        end else if (unload_valid_q) begin
            index_q <= index_q + 10'd1;
        end
    end

    assign unload_valid = unload_valid_q;
    assign unload_index = index_q;

    // read data arrives three cycles after its request
    wire capture = arrive_q[2];

    always @(posedge clk) begin
        if (core_rst) begin
            arrive_q <= 3'd0;
        end else begin
            arrive_q <= {arrive_q[1:0], unload_valid_q};
        end
        arrive_last_q <= {arrive_last_q[1:0], request_last};
    end

    // skid slots
    always @(posedge clk) begin
        if (core_rst) begin
            write_slot_q <= 5'b00001;
            read_slot_q <= 5'b00001;
            full_q <= 5'd0;
            unload_finish_q <= 1'b0;
        end else begin
            if (capture) begin
                write_slot_q <= {write_slot_q[DEPTH-2:0], write_slot_q[DEPTH-1]};
            end
            if (pop) begin
                read_slot_q <= {read_slot_q[DEPTH-2:0], read_slot_q[DEPTH-1]};
            end
            full_q <= (full_q | ({DEPTH{capture}} & write_slot_q)) & ~({DEPTH{pop}} & read_slot_q);
            unload_finish_q <= pop & m_axis_tlast;
        end
    end

    genvar slot;

    generate
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_slot
            wire        slot_clk;
            reg [128:0] slot_q;

            clock_gate u_slot_clock_gate (
                .clk         (clk),
                .enable      (capture & write_slot_q[slot]),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                slot_q <= {arrive_last_q[2], unload_data};
            end

            assign slots[129*slot +: 129] = slot_q;
        end
    endgenerate

    // output from the oldest slot
    reg [128:0] head;
    integer     s;

    always @(*) begin
        head = 129'd0;
        for (s = 0; s < DEPTH; s = s + 1) begin
            head = head | ({129{read_slot_q[s]}} & slots[129*s +: 129]);
        end
    end

    assign m_axis_tvalid = ((full_q & read_slot_q) != 5'd0) & ~core_rst;
    assign m_axis_tdata = head[127:0];
    // the slots hold no reset, so last is qualified by valid to stay known after reset
    assign m_axis_tlast = head[128] & m_axis_tvalid;
    assign unload_finish = unload_finish_q;

endmodule
