module fma32_compare_tb;

    localparam integer LATENCY = 4;

    reg         clk = 1'b0;
    reg  [31:0] a = 32'd0;
    reg  [31:0] b = 32'd0;
    reg  [31:0] c = 32'd0;
    wire [31:0] r;
    wire [31:0] r_frozen;
    integer     cases;
    integer     seed;
    integer     step;
    integer     failed = 0;
    integer     trailing;
    integer     exponent;

    fma32 dut (
        .clk(clk),
        .a(a),
        .b(b),
        .c(c),
        .r(r)
    );

    fma32_frozen frozen (
        .clk(clk),
        .a(a),
        .b(b),
        .c(c),
        .r(r_frozen)
    );

    always #5 clk = ~clk;

    // exponents at the edges of the range and near one, and significands of all ones or none
    function [31:0] operand(input [31:0] bits, input [31:0] pick);
        reg [7:0] exponent;
        begin
            case (pick[3:0])
                4'd0: exponent = 8'd0;
                4'd1: exponent = 8'd255;
                4'd2: exponent = 8'd127 + {4'd0, pick[7:4]};
                4'd3: exponent = 8'd1;
                4'd4: exponent = 8'd254;
                default: exponent = bits[30:23];
            endcase
            operand = {bits[31], exponent, pick[8] ? 23'd0 : (pick[9] ? 23'h7fffff : bits[22:0])};
        end
    endfunction

    initial begin
        if (!$value$plusargs("cases=%d", cases)) begin
            cases = 1000000;
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end

        for (step = 0; step < cases + LATENCY; step = step + 1) begin
            @(negedge clk);
            if (step >= LATENCY && r !== r_frozen) begin
                failed = failed + 1;
                if (failed <= 10) begin
                    $display("case %0d: %08h, frozen element %08h", step - LATENCY, r, r_frozen);
                end
            end
            a = operand($random(seed), $random(seed));
            b = operand($random(seed), $random(seed));
            c = $random(seed);

            // short significands give exact products, so ties and sticky borrows come up
            if (step % 2 == 0) begin
                a[22:0] = a[22:0] & (23'h7fffff << ($unsigned($random(seed)) % 20));
                b[22:0] = b[22:0] & (23'h7fffff << ($unsigned($random(seed)) % 20));
            end

            // an addend near the product, for cancellation
            if (step % 4 == 0) begin
                c[30:23] = a[30:23] + b[30:23] - 8'd127 + 8'd1 - ($unsigned($random(seed)) % 3);
            end
            if (step % 8 == 1) begin
                c = {~(a[31] ^ b[31]), a[30:0]};
            end

            // an addend whose lowest set bit lands just above, on or just below the edge of the
            // sticky bits, 50 places under its shift
            if (step % 8 == 3) begin
                a[22:0] = a[22:0] & (23'h7fffff << ($unsigned($random(seed)) % 20));
                b[22:0] = b[22:0] & (23'h7fffff << ($unsigned($random(seed)) % 20));
                c[22:0] = c[22:0] & (23'h7fffff << ($unsigned($random(seed)) % 24));
                if ($random(seed) & 1) begin
                    c[22:0] = 23'd0;
                end
                trailing = 0;
                while (trailing < 23 && c[trailing] == 1'b0) begin
                    trailing = trailing + 1;
                end
                exponent = a[30:23] + b[30:23] - 100 - (51 + trailing) + ($unsigned($random(seed)) % 3) - 1;
                if (exponent >= 1 && exponent <= 254) begin
                    c[30:23] = exponent;
                end
            end
        end

        $display("fma32 compare: %0d cases, %0d differ from the frozen element", cases, failed);
        if (failed != 0) begin
            $fatal(1, "fma32_compare_tb: %0d differences", failed);
        end
        $finish;
    end

endmodule
