module fma32_tb;

    localparam integer LATENCY = 4;
    localparam integer MAXIMUM_CASES = 65536;

    reg          clk;
    reg  [31:0]  a = 32'd0;
    reg  [31:0]  b = 32'd0;
    reg  [31:0]  c = 32'd0;
    wire [31:0]  r;

    reg  [127:0] vectors [0:MAXIMUM_CASES];
    reg  [1023:0] path;
    integer      count;
    integer      step;
    integer      passed = 0;
    integer      failed = 0;
    reg  [127:0] expected;

    fma32 dut (
        .clk(clk),
        .a(a),
        .b(b),
        .c(c),
        .r(r)
    );

    always #5 clk = ~clk;

    initial begin
        clk = 1'b0;
        if (!$value$plusargs("vectors=%s", path)) begin
            path = "tests/cases/fma32/vectors.hex";
        end
        $readmemh(path, vectors);
        count = vectors[0][31:0];
        if (count < 1 || count > MAXIMUM_CASES) begin
            $fatal(1, "fma32_tb: no cases read from %0s", path);
        end

        // operands change after the falling edge, results are read one latency later
        for (step = 0; step < count + LATENCY; step = step + 1) begin
            @(negedge clk);
            if (step >= LATENCY) begin
                expected = vectors[step - LATENCY + 1];
                if (r === expected[31:0]) begin
                    passed = passed + 1;
                end else begin
                    failed = failed + 1;
                    if (failed <= 10) begin
                        $display("case %0d: fma(%08h, %08h, %08h) = %08h, expected %08h", step - LATENCY, expected[127:96], expected[95:64], expected[63:32], r, expected[31:0]);
                    end
                end
            end
            if (step < count) begin
                {a, b, c} = vectors[step + 1][127:32];
            end
        end

        $display("fma32: %0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "fma32_tb: %0d mismatches", failed);
        end
        $finish;
    end

endmodule
