module sram_256x128 (
    input          clk,
    input          scan_en,
    input          ce,
    input          we,
    input  [7:0]   addr,
    input  [127:0] wdata,
    output [127:0] rdata
);

    wire macro_clk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (ce),
        .test_enable (scan_en),
        .gated_clk   (macro_clk)
    );

    fakeram_256x128 u_macro (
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
    reg     edge_known = 1'b0;
    reg     edge_expected = 1'b0;

    always @(posedge clk) begin
        clock_edges <= clock_edges + 1;
        edge_known <= !$isunknown({ce, scan_en});
        edge_expected <= ce === 1'b1 || scan_en === 1'b1;
    end

    always @(posedge macro_clk) begin
        macro_edge <= clock_edges;
    end

    always @(negedge clk) begin
        if (edge_known) begin
            assert ((macro_edge == clock_edges - 1) == edge_expected) else $error("sram: macro clock edge %0d at a clk edge with ce or scan_en %0d", macro_edge == clock_edges - 1, edge_expected);
        end
    end

endmodule
