module sram_scan_tb;

    // ce and scan_en start unknown, as before reset, so the first check of each wrapper takes its unknown guard
    reg          clk = 1'b0;
    reg          scan_en = 1'bx;
    reg          ce = 1'bx;
    reg          we = 1'b0;
    reg  [7:0]   addr = 8'd0;
    reg  [63:0]  narrow_wdata = 64'd0;
    reg  [127:0] wide_wdata = 128'd0;
    wire [63:0]  narrow_rdata;
    wire [127:0] wide_rdata;

    integer cycles = 0;
    integer narrow_edges = 0;
    integer wide_edges = 0;
    integer narrow_previous = 0;
    integer wide_previous = 0;
    reg     ce_sampled = 1'b0;
    reg     scan_en_sampled = 1'b0;
    integer clocked = 0;
    integer narrow_mark = 0;
    integer wide_mark = 0;
    integer scan_cycles = 0;
    integer failures = 0;
    integer step;

    localparam [15:0] TOGGLE_CE = 16'b0101_0101_0101_0101;
    localparam [15:0] TOGGLE_SCAN_EN = 16'b0001_1100_0011_1000;

    sram_256x64 narrow (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (ce),
        .we      (we),
        .addr    (addr),
        .wdata   (narrow_wdata),
        .rdata   (narrow_rdata)
    );

    sram_256x128 wide (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (ce),
        .we      (we),
        .addr    (addr),
        .wdata   (wide_wdata),
        .rdata   (wide_rdata)
    );

    always #5 clk = ~clk;

    // expected edge from the inputs at each clk edge
    always @(posedge clk) begin
        cycles = cycles + 1;
        ce_sampled = ce;
        scan_en_sampled = scan_en;
        clocked = (ce === 1'b1 || scan_en === 1'b1) ? 1 : 0;
        if (scan_en === 1'b1 && ce === 1'b0) begin
            scan_cycles = scan_cycles + 1;
        end
    end

    // edges seen at the macro clock pins
    // a rise to unknown in the first cycle is not an edge, because the macro ignores it with ce unknown
    always @(posedge narrow.u_macro.clk) begin
        if (narrow.u_macro.clk === 1'b1) begin
            narrow_edges = narrow_edges + 1;
        end
    end

    always @(posedge wide.u_macro.clk) begin
        if (wide.u_macro.clk === 1'b1) begin
            wide_edges = wide_edges + 1;
        end
    end

    always @(negedge clk) begin
        if (narrow_edges - narrow_previous != clocked || wide_edges - wide_previous != clocked) begin
            failures = failures + 1;
            $display("cycle %0d: macro clock edges %0d (256x64) and %0d (256x128) with ce %b and scan_en %b, expected %0d", cycles, narrow_edges - narrow_previous, wide_edges - wide_previous, ce_sampled, scan_en_sampled, clocked);
        end
        narrow_previous = narrow_edges;
        wide_previous = wide_edges;
    end

    function [63:0] narrow_word(input [7:0] address, input [7:0] tag);
        narrow_word = {2{tag, address ^ 8'h3c, 8'h96, address}};
    endfunction

    function [127:0] wide_word(input [7:0] address, input [7:0] tag);
        wide_word = {8{address, ~tag}} ^ {64'h0123_4567_89ab_cdef, 64'hfedc_ba98_7654_3210};
    endfunction

    // inputs change after the falling edge and a step returns at the next one, with the read data settled
    task clock_cycle(input ce_value, input we_value, input scan_en_value, input [7:0] address, input [7:0] tag);
        begin
            ce = ce_value;
            we = we_value;
            scan_en = scan_en_value;
            addr = address;
            narrow_wdata = narrow_word(address, tag);
            wide_wdata = wide_word(address, tag);
            @(negedge clk);
        end
    endtask

    task check_read(input [7:0] address, input [7:0] tag);
        begin
            if (narrow_rdata !== narrow_word(address, tag) || wide_rdata !== wide_word(address, tag)) begin
                failures = failures + 1;
                $display("cycle %0d: read of %0d gave %h and %h, expected tag %0d", cycles, address, narrow_rdata, wide_rdata, tag);
            end
        end
    endtask

    task check_edges(input [8*24-1:0] phase, input integer count);
        begin
            if (narrow_edges - narrow_mark != count || wide_edges - wide_mark != count) begin
                failures = failures + 1;
                $display("%0s: macro clock edges %0d (256x64) and %0d (256x128), expected %0d", phase, narrow_edges - narrow_mark, wide_edges - wide_mark, count);
            end
            narrow_mark = narrow_edges;
            wide_mark = wide_edges;
        end
    endtask

    initial begin
        @(negedge clk);

        // idle
        for (step = 0; step < 3; step = step + 1) begin
            clock_cycle(1'b0, 1'b0, 1'b0, step[7:0], 8'd0);
        end
        check_edges("idle", 0);

        // functional writes and reads
        for (step = 0; step < 4; step = step + 1) begin
            clock_cycle(1'b1, 1'b1, 1'b0, step[7:0], 8'd1);
        end
        for (step = 0; step < 4; step = step + 1) begin
            clock_cycle(1'b1, 1'b0, 1'b0, step[7:0], 8'd0);
            check_read(step[7:0], 8'd1);
        end
        check_edges("functional", 8);

        // ce low with we high, and in scan shift
        for (step = 0; step < 4; step = step + 1) begin
            clock_cycle(1'b0, 1'b1, 1'b0, step[7:0], 8'd7);
            check_read(8'd3, 8'd1);
        end
        check_edges("gated", 0);

        for (step = 0; step < 8; step = step + 1) begin
            clock_cycle(1'b0, 1'b1, 1'b1, step[7:0], 8'd8);
            check_read(8'd3, 8'd1);
        end
        check_edges("scan shift", 8);

        for (step = 0; step < 4; step = step + 1) begin
            clock_cycle(1'b0, 1'b1, 1'b0, step[7:0], 8'd9);
            check_read(8'd3, 8'd1);
        end
        check_edges("gated after scan shift", 0);

        // scan_en rises and falls with ce high and with ce low
        for (step = 0; step < 16; step = step + 1) begin
            clock_cycle(TOGGLE_CE[step], 1'b0, TOGGLE_SCAN_EN[step], {6'd0, step[1:0]}, 8'd0);
            if (TOGGLE_CE[step]) begin
                check_read({6'd0, step[1:0]}, 8'd1);
            end
        end
        check_edges("toggling", 11);

        // write and read in scan shift, where a write returns the old word
        clock_cycle(1'b1, 1'b1, 1'b1, 8'd1, 8'd2);
        check_read(8'd1, 8'd1);
        for (step = 0; step < 2; step = step + 1) begin
            clock_cycle(1'b0, 1'b1, 1'b1, 8'd1, 8'd5);
            check_read(8'd1, 8'd1);
        end
        clock_cycle(1'b1, 1'b0, 1'b1, 8'd1, 8'd0);
        check_read(8'd1, 8'd2);
        clock_cycle(1'b1, 1'b0, 1'b1, 8'd0, 8'd0);
        check_read(8'd0, 8'd1);
        clock_cycle(1'b1, 1'b0, 1'b1, 8'd2, 8'd0);
        check_read(8'd2, 8'd1);
        clock_cycle(1'b1, 1'b0, 1'b1, 8'd3, 8'd0);
        check_read(8'd3, 8'd1);
        check_edges("write and read in scan", 7);

        clock_cycle(1'b0, 1'b0, 1'b0, 8'd0, 8'd0);
        clock_cycle(1'b0, 1'b0, 1'b0, 8'd0, 8'd0);
        check_edges("idle at the end", 0);

        if (scan_cycles == 0) begin
            failures = failures + 1;
            $display("no cycle with scan_en high and ce low");
        end

        if (failures != 0) begin
            $display("sram_scan_tb: FAIL, %0d errors", failures);
            $fatal(1, "sram_scan_tb: %0d errors", failures);
        end
        $display("sram_scan_tb: PASS, %0d cycles, %0d macro clock edges each, %0d in scan shift with ce low", cycles, narrow_edges, scan_cycles);
        $finish;
    end

endmodule
