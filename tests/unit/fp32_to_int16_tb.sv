module fp32_to_int16_tb;

    localparam integer MAXIMUM_CASES = 65536;

    reg  [31:0]   value = 32'd0;
    reg  [7:0]    exponent = 8'd0;
    wire [15:0]   result;
    wire          saturated;

    reg  [63:0]   vectors [0:MAXIMUM_CASES];
    reg  [1023:0] path;
    integer       count;
    integer       step;
    integer       passed = 0;
    integer       failed = 0;
    integer       flagged = 0;
    reg  [63:0]   expected;

    fp32_to_int16 dut (
        .value(value),
        .exponent(exponent),
        .result(result),
        .saturated(saturated)
    );

    initial begin
        if (!$value$plusargs("vectors=%s", path)) begin
            path = "tests/cases/fp32_to_int16/vectors.hex";
        end
        $readmemh(path, vectors);
        if ($isunknown(vectors[0]) || vectors[0] < 1 || vectors[0] > MAXIMUM_CASES) begin
            $fatal(1, "fp32_to_int16_tb: no cases read from %0s", path);
        end
        count = vectors[0][31:0];

        // each line: value, exponent, expected result and expected flag
        for (step = 1; step <= count; step = step + 1) begin
            expected = vectors[step];
            if ($isunknown(expected)) begin
                $fatal(1, "fp32_to_int16_tb: case %0d missing from %0s", step - 1, path);
            end
            value = expected[63:32];
            exponent = expected[31:24];
            #1;
            if (result === expected[23:8] && saturated === expected[0]) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                if (failed <= 10) begin
                    $display("case %0d: fp32_to_int16(%08h, %02h) = %04h flag %b, expected %04h flag %b", step - 1, value, exponent, result, saturated, expected[23:8], expected[0]);
                end
            end
            flagged = flagged + expected[0];
        end

        $display("fp32_to_int16: %0d passed, %0d failed, %0d of them saturated", passed, failed, flagged);
        if (failed != 0 || passed != count) begin
            $fatal(1, "fp32_to_int16_tb: %0d mismatches", failed);
        end
        $finish;
    end

endmodule
