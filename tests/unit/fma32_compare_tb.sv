module fma32_compare_tb;

    localparam integer LATENCY = 4;
    localparam integer DIRECTED = 50;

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
    reg  [95:0] directed [0:DIRECTED-1];
    reg  [95:0] applied [0:LATENCY];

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

        // cases that random operands reach seldom, each worked out by hand
        // cancellation down to one unit
        directed[0] = {32'h4ed2e6b5, 32'hbfdd579d, 32'h4f365958};
        directed[1] = {32'h4eef0367, 32'hbffc6857, 32'h4f6ba8c4};
        directed[2] = {32'h460fd631, 32'h3fee3d2f, 32'hc685db82};
        // a sticky borrow at shifts of 51 and 52
        directed[3] = {32'h41785729, 32'h3c325b55, 32'hb1e5073b};
        directed[4] = {32'h417e9ee5, 32'h3c53b973, 32'hb1e7bbbf};
        // a tie at a shift of 51
        directed[5] = {32'h4163b759, 32'h3c537d91, 32'hb1b89cd2};
        directed[6] = {32'h414d039b, 32'h3c7bb1d1, 32'hb1ae3916};
        directed[7] = {32'h4173f6e5, 32'h3c5534a0, 32'hb1274c82};
        directed[8] = {32'h4173309b, 32'h3c6d6b98, 32'hb1529422};
        directed[9] = {32'h412cb8d1, 32'h3c578a60, 32'hb133e182};
        directed[10] = {32'h416201a9, 32'h3c69f446, 32'hb14a20da};
        // a rounding carry onto biased exponents 1, 0, -1, -2, 254 and 255
        directed[11] = {32'h1e6a56aa, 32'h228d456b, 32'h8142a28e};
        directed[12] = {32'h1e468fb5, 32'h22cc22ca, 32'h817cab00};
        directed[13] = {32'h22133ad7, 32'h1edf4aeb, 32'h8140d6af};
        directed[14] = {32'h1e570b53, 32'h222430ca, 32'h80d3d87a};
        directed[15] = {32'h2133061f, 32'h1f10e1fe, 32'h808aa2f7};
        directed[16] = {32'h2169b52f, 32'h1f07ffe3, 32'h80d8504d};
        directed[17] = {32'h21a04546, 32'h1ed5848b, 32'h80eb593c};
        directed[18] = {32'h202b5ec1, 32'h20086b81, 32'h80a6a49b};
        directed[19] = {32'h1e2242a9, 32'h222368cc, 32'h80bf25bc};
        directed[20] = {32'h7effffff, 32'h3f800000, 32'h72800000};
        directed[21] = {32'h7effffff, 32'h3f800000, 32'h72800001};
        directed[22] = {32'hfeffffff, 32'h3f800000, 32'hf2800000};
        directed[23] = {32'h7f7fffff, 32'h3f800000, 32'h73000000};
        directed[24] = {32'hff7fffff, 32'h3f800000, 32'hf3000000};
        // the widest shifts
        directed[25] = {32'h64123457, 32'h647abcde, 32'h80ffffff};
        directed[26] = {32'h50000001, 32'h50000000, 32'hae800001};
        directed[27] = {32'h50000001, 32'h50000000, 32'haf400001};
        directed[28] = {32'h3f800000, 32'h3f800000, 32'h8d800001};
        directed[29] = {32'h32000000, 32'h32000000, 32'h32800000};
        directed[30] = {32'hb2000000, 32'h32000000, 32'h327fffff};
        directed[31] = {32'hb27fffff, 32'h327fffff, 32'h32000000};
        // a sticky borrow below a binade, then a rounding carry
        directed[32] = {32'h460000dc, 32'hb77ffe48, 32'h2e071101};
        directed[33] = {32'h4600000a, 32'hb77fffec, 32'h30f6b5d3};
        directed[34] = {32'h4600038f, 32'hb77ff8e2, 32'h30d2c81f};
        directed[35] = {32'h4600015b, 32'hb77ffd4a, 32'h2dfc0a06};
        // special operands
        directed[36] = {32'h7f800000, 32'h00000000, 32'h3f800000};
        directed[37] = {32'h7f800000, 32'h00000001, 32'h3f800000};
        directed[38] = {32'h7f800000, 32'h3f800000, 32'hff800000};
        directed[39] = {32'hff800000, 32'h3f800000, 32'hff800000};
        directed[40] = {32'h3f800000, 32'h3f800000, 32'h7fc00001};
        directed[41] = {32'h80000000, 32'h3f800000, 32'h80000000};
        directed[42] = {32'h80000001, 32'h3f800000, 32'h807fffff};
        directed[43] = {32'h00000000, 32'h3f800000, 32'h80000000};
        directed[44] = {32'h3f800000, 32'h3f800000, 32'hbf800000};
        directed[45] = {32'h00400000, 32'h7f7fffff, 32'h12345678};
        directed[46] = {32'h7f7fffff, 32'h7f7fffff, 32'hff7fffff};
        directed[47] = {32'h00800000, 32'h00800000, 32'h80000000};
        directed[48] = {32'h00800000, 32'h3f000000, 32'h00000000};
        directed[49] = {32'h00800000, 32'h3f7fffff, 32'h00000000};

        for (step = 0; step < cases + LATENCY; step = step + 1) begin
            @(negedge clk);
            for (trailing = LATENCY; trailing > 0; trailing = trailing - 1) begin
                applied[trailing] = applied[trailing - 1];
            end
            if (step >= LATENCY && r !== r_frozen) begin
                failed = failed + 1;
                if (failed <= 10) begin
                    $display("case %0d: fma(%08h, %08h, %08h) = %08h, frozen element %08h", step - LATENCY,
                             applied[LATENCY][95:64], applied[LATENCY][63:32], applied[LATENCY][31:0], r, r_frozen);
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
            if (step < DIRECTED) begin
                {a, b, c} = directed[step];
            end
            applied[0] = {a, b, c};
        end

        $display("fma32 compare: %0d cases, %0d differ from the frozen element", cases, failed);
        if (failed != 0) begin
            $fatal(1, "fma32_compare_tb: %0d differences", failed);
        end
        $finish;
    end

endmodule
