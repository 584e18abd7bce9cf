module stream_in (
    input          clk,
    input          core_rst,

    input  [127:0] s_axis_tdata,
    input          s_axis_tvalid,
    output         s_axis_tready,
    input          s_axis_tlast,

    input          load_start,
    input  [1:0]   load_target,
    input  [3:0]   load_log2n,
    output         load_finish,
    output         tlast_error,

    output         load_valid,
    output [9:0]   load_index,
    output [127:0] load_data
);

    localparam [1:0] TARGET_TWIDDLE = 2'd1;

    reg         active_q;
    reg [9:0]   index_q;
    reg [9:0]   last_index_q;
    reg         load_valid_q;
    reg [9:0]   load_index_q;
    reg [127:0] load_data_q;
    reg         tlast_error_q;
    reg [1:0]   finish_q;

    // frame length in beats, less one
    wire [9:0] size_last = ~(10'h3ff << (load_log2n - 4'd1));
    wire [9:0] frame_last = (load_target == TARGET_TWIDDLE) ? 10'd255 : size_last;

    wire accept = s_axis_tvalid & s_axis_tready;
    wire last_beat = index_q == last_index_q;

    assign s_axis_tready = active_q & ~core_rst;

    always @(posedge clk) begin
        if (core_rst) begin
            active_q <= 1'b0;
            load_valid_q <= 1'b0;
            tlast_error_q <= 1'b0;
            finish_q <= 2'd0;
        end else begin
            if (load_start) begin
                active_q <= 1'b1;
            end else if (accept & last_beat) begin
                active_q <= 1'b0;
            end
            load_valid_q <= accept;
            tlast_error_q <= accept & (s_axis_tlast ^ last_beat);
            finish_q <= {finish_q[0], accept & last_beat};
        end
    end

    always @(posedge clk) begin
        if (load_start) begin
            index_q <= 10'd0;
            last_index_q <= frame_last;
        end else if (accept) begin
            index_q <= index_q + 10'd1;
        end
        load_index_q <= index_q;
        load_data_q <= s_axis_tdata;
    end

    // finish once the last write has landed, two cycles after its beat
    assign load_finish = finish_q[1];
    assign tlast_error = tlast_error_q;
    assign load_valid = load_valid_q;
    assign load_index = load_index_q;
    assign load_data = load_data_q;

endmodule
