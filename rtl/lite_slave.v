module lite_slave (
    input         lite_clk,
    input         lite_rst,
    input         core_reset_early,

    input  [11:0] s_axil_awaddr,
    input         s_axil_awvalid,
    output        s_axil_awready,
    input  [31:0] s_axil_wdata,
    input  [3:0]  s_axil_wstrb,
    input         s_axil_wvalid,
    output        s_axil_wready,
    output [1:0]  s_axil_bresp,
    output        s_axil_bvalid,
    input         s_axil_bready,
    input  [11:0] s_axil_araddr,
    input         s_axil_arvalid,
    output        s_axil_arready,
    output [31:0] s_axil_rdata,
    output [1:0]  s_axil_rresp,
    output        s_axil_rvalid,
    input         s_axil_rready,

    output        lite_req,
    output        lite_write,
    output [9:0]  lite_addr,
    output [31:0] lite_wdata,
    output [3:0]  lite_wstrb,
    input         core_ack,
    input         core_error,
    input  [31:0] core_rdata
);

    reg        core_reset_q;
    reg        aw_held_q;
    reg [9:0]  aw_addr_q;
    reg        w_held_q;
    reg [31:0] w_data_q;
    reg [3:0]  w_strb_q;
    reg        ar_held_q;
    reg [9:0]  ar_addr_q;
    reg        req_q;
    reg        req_write_q;
    reg        release_q;
    reg        bvalid_q;
    reg        rvalid_q;
    reg        error_q;
    reg [31:0] rdata_q;

    // the core reset comes from clk registers, so it is retimed here before it gates a port
    always @(posedge lite_clk) begin
        core_reset_q <= core_reset_early;
    end

    // one access in flight
    wire busy = req_q | release_q | bvalid_q | rvalid_q;
    wire accepting = ~busy & ~lite_rst & ~core_reset_q;

    assign s_axil_awready = accepting & ~aw_held_q;
    assign s_axil_wready = accepting & ~w_held_q;
    assign s_axil_arready = accepting & ~ar_held_q;

    wire aw_accept = s_axil_awvalid & s_axil_awready;
    wire w_accept = s_axil_wvalid & s_axil_wready;
    wire ar_accept = s_axil_arvalid & s_axil_arready;

    // a write counts as arrived once both halves are held, and goes ahead of a read held with it
    wire write_ready = aw_held_q & w_held_q;
    wire start_write = ~busy & write_ready;
    wire start_read = ~busy & ~write_ready & ar_held_q;
    wire response = req_q & core_ack;

    // channel holding registers
    always @(posedge lite_clk) begin
        if (aw_accept) begin
            aw_addr_q <= s_axil_awaddr[11:2];
        end
        if (w_accept) begin
            w_data_q <= s_axil_wdata;
            w_strb_q <= s_axil_wstrb;
        end
        if (ar_accept) begin
            ar_addr_q <= s_axil_araddr[11:2];
        end
    end

    always @(posedge lite_clk) begin
        if (lite_rst) begin
            aw_held_q <= 1'b0;
            w_held_q <= 1'b0;
            ar_held_q <= 1'b0;
        end else begin
            if (aw_accept) begin
                aw_held_q <= 1'b1;
            end else if (response & req_write_q) begin
                aw_held_q <= 1'b0;
            end
            if (w_accept) begin
                w_held_q <= 1'b1;
            end else if (response & req_write_q) begin
                w_held_q <= 1'b0;
            end
            if (ar_accept) begin
                ar_held_q <= 1'b1;
            end else if (response & ~req_write_q) begin
                ar_held_q <= 1'b0;
            end
        end
    end

    // request and acknowledge
    always @(posedge lite_clk) begin
        if (lite_rst) begin
            req_q <= 1'b0;
            release_q <= 1'b0;
        end else begin
            req_q <= start_write | start_read | (req_q & ~core_ack);
            release_q <= (req_q | release_q) & core_ack;
        end
    end

    always @(posedge lite_clk) begin
        if (start_write | start_read) begin
            req_write_q <= start_write;
        end
    end

    assign lite_req = req_q;
    assign lite_write = req_write_q;
    assign lite_addr = req_write_q ? aw_addr_q : ar_addr_q;
    assign lite_wdata = w_data_q;
    assign lite_wstrb = w_strb_q;

    // responses
    always @(posedge lite_clk) begin
        if (lite_rst) begin
            bvalid_q <= 1'b0;
            rvalid_q <= 1'b0;
        end else begin
            if (response & req_write_q) begin
                bvalid_q <= 1'b1;
            end else if (s_axil_bready) begin
                bvalid_q <= 1'b0;
            end
            if (response & ~req_write_q) begin
                rvalid_q <= 1'b1;
            end else if (s_axil_rready) begin
                rvalid_q <= 1'b0;
            end
        end
    end

    // the response code is a control output, so it has a known value from reset on
    always @(posedge lite_clk) begin
        if (lite_rst) begin
            error_q <= 1'b0;
        end else if (response) begin
            error_q <= core_error;
        end
    end

    always @(posedge lite_clk) begin
        if (response & ~req_write_q) begin
            rdata_q <= core_rdata;
        end
    end

    assign s_axil_bvalid = bvalid_q & ~lite_rst;
    assign s_axil_bresp = {error_q, 1'b0};
    assign s_axil_rvalid = rvalid_q & ~lite_rst;
    assign s_axil_rresp = {error_q, 1'b0};
    assign s_axil_rdata = rdata_q;

endmodule
