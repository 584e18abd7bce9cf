module sram_256x64 (
    input         clk,
    input         scan_en,
    input         ce,
    input         we,
    input  [7:0]  addr,
    input  [63:0] wdata,
    output [63:0] rdata
);

    wire macro_clk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (ce),
        .test_enable (scan_en),
        .gated_clk   (macro_clk)
    );

    fakeram_256x64 u_macro (
        .clk     (macro_clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

    // checks
    // the macro must see exactly the clk edges at which it samples ce high, and every edge in scan shift
    integer clock_edges = 0;
    integer macro_edge = -2;
    reg     ce_sampled;
    reg     scan_en_sampled;

    always @(posedge clk) begin
        clock_edges <= clock_edges + 1;
        ce_sampled <= ce;
        scan_en_sampled <= scan_en;
    end

    always @(posedge macro_clk) begin
        macro_edge <= clock_edges;
    end

    always @(negedge clk) begin
        assert ($isunknown({ce_sampled, scan_en_sampled}) || (macro_edge == clock_edges - 1) == (ce_sampled || scan_en_sampled)) else $error("sram: macro clock edge %0d at a clk edge with ce %0d and scan_en %0d", macro_edge == clock_edges - 1, ce_sampled, scan_en_sampled);
    end

endmodule
