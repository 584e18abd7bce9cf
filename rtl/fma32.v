module fma32 (
    input         clk,
    input  [31:0] a,
    input  [31:0] b,
    input  [31:0] c,
    output [31:0] r
);

    // operand decode
    wire       sign_a = a[31];
    wire       sign_b = b[31];
    wire       sign_c = c[31];
    wire [7:0] exponent_a = a[30:23];
    wire [7:0] exponent_b = b[30:23];
    wire [7:0] exponent_c = c[30:23];
    wire       zero_a = exponent_a == 8'd0;
    wire       zero_b = exponent_b == 8'd0;
    wire       zero_c = exponent_c == 8'd0;
    wire       special_a = exponent_a == 8'd255;
    wire       special_b = exponent_b == 8'd255;
    wire       special_c = exponent_c == 8'd255;
    wire       nan_a = special_a & (a[22:0] != 23'd0);
    wire       nan_b = special_b & (b[22:0] != 23'd0);
    wire       nan_c = special_c & (c[22:0] != 23'd0);
    wire       infinite_product = special_a | special_b;
    wire       zero_product = zero_a | zero_b;
    wire       sign_product = sign_a ^ sign_b;

    // special results
    wire       invalid_product = infinite_product & zero_product;
    wire       invalid_sum = infinite_product & special_c & (sign_product != sign_c);
    wire       result_nan = nan_a | nan_b | nan_c | invalid_product | invalid_sum;
    wire       result_infinite = infinite_product | special_c;
    wire       result_zero = zero_product & zero_c;
    wire       special_sign = result_infinite ? (infinite_product ? sign_product : sign_c) : (sign_product & sign_c);

    // alignment
    // exponent_base is the biased exponent of bit 73 of the sum. A product more than
    // 27 binades below the addend is dropped, because it stays under a quarter ulp of
    // the addend and so cannot change the rounded result.
    wire [9:0] exponent_sum = {2'b00, exponent_a} + {2'b00, exponent_b};
    wire [9:0] distance = exponent_sum - {2'b00, exponent_c} - 10'd100;
    wire       addend_dominates = distance[9] & ~zero_c;
    wire       drop_product = zero_product | addend_dominates;
    wire       distance_large = ~distance[9] & (distance[8:7] != 2'd0);
    wire [6:0] shift = drop_product ? 7'd0 : (distance_large ? 7'd127 : distance[6:0]);
    wire [9:0] exponent_base = drop_product ? {2'b00, exponent_c} : (exponent_sum - 10'd100);

    // stage 1 registers
    reg  [23:0] s1_mantissa_a;
    reg  [22:0] s1_fraction_b;
    reg  [23:0] s1_mantissa_c;
    reg  [6:0]  s1_shift;
    reg  [9:0]  s1_exponent;
    reg         s1_sign_product;
    reg         s1_sign_c;
    reg         s1_nan;
    reg         s1_infinite;
    reg         s1_zero;
    reg         s1_special_sign;

    always @(posedge clk) begin
        s1_mantissa_a <= drop_product ? 24'd0 : {1'b1, a[22:0]};
        s1_fraction_b <= b[22:0];
        s1_mantissa_c <= zero_c ? 24'd0 : {1'b1, c[22:0]};
        s1_shift <= shift;
        s1_exponent <= exponent_base;
        s1_sign_product <= sign_product;
        s1_sign_c <= sign_c;
        s1_nan <= result_nan;
        s1_infinite <= result_infinite;
        s1_zero <= result_zero;
        s1_special_sign <= special_sign;
    end

    // product and addend alignment
    wire [47:0]  product = s1_mantissa_a * {1'b1, s1_fraction_b};
    wire [151:0] aligned = {s1_mantissa_c, 128'd0} >> s1_shift;

    // stage 2 registers
    reg  [47:0] s2_product;
    reg  [73:0] s2_addend;
    reg         s2_sticky;
    reg  [9:0]  s2_exponent;
    reg         s2_sign_product;
    reg         s2_subtract;
    reg         s2_nan;
    reg         s2_infinite;
    reg         s2_zero;
    reg         s2_special_sign;

    always @(posedge clk) begin
        s2_product <= product;
        s2_addend <= aligned[151:78];
        s2_sticky <= aligned[77:0] != 78'd0;
        s2_exponent <= s1_exponent;
        s2_sign_product <= s1_sign_product;
        s2_subtract <= s1_sign_product ^ s1_sign_c;
        s2_nan <= s1_nan;
        s2_infinite <= s1_infinite;
        s2_zero <= s1_zero;
        s2_special_sign <= s1_special_sign;
    end

    // wide add
    // A nonzero sticky means the addend lies wholly below the product, so the
    // difference is positive and the borrow of the sticky bits is taken here.
    wire [74:0] product_wide = {27'd0, s2_product};
    wire [74:0] addend_wide = {1'b0, s2_addend};
    wire [74:0] sum = product_wide + addend_wide;
    wire [75:0] difference = {1'b0, product_wide} - {1'b0, addend_wide} - {75'd0, s2_sticky};
    wire [74:0] reverse_difference = addend_wide - product_wide;
    wire        negative = difference[75];
    wire [74:0] magnitude = s2_subtract ? (negative ? reverse_difference : difference[74:0]) : sum;
    wire        sign_sum = s2_sign_product ^ (s2_subtract & negative);

    // leading zero count
    reg  [6:0] leading_zeros;
    integer    index;

    always @(*) begin
        leading_zeros = 7'd75;
        for (index = 0; index < 75; index = index + 1) begin
            if (magnitude[index]) begin
                leading_zeros = 7'd74 - index[6:0];
            end
        end
    end

    // stage 3 registers
    reg  [74:0] s3_magnitude;
    reg  [6:0]  s3_leading_zeros;
    reg         s3_sticky;
    reg  [9:0]  s3_exponent;
    reg         s3_sign;
    reg         s3_nan;
    reg         s3_infinite;
    reg         s3_zero;
    reg         s3_special_sign;

    always @(posedge clk) begin
        s3_magnitude <= magnitude;
        s3_leading_zeros <= leading_zeros;
        s3_sticky <= s2_sticky;
        s3_exponent <= s2_exponent;
        s3_sign <= sign_sum;
        s3_nan <= s2_nan;
        s3_infinite <= s2_infinite;
        s3_zero <= s2_zero;
        s3_special_sign <= s2_special_sign;
    end

    // normalize and round
    wire [74:0] normalized = s3_magnitude << s3_leading_zeros;
    wire [22:0] fraction = normalized[73:51];
    wire        guard = normalized[50];
    wire        sticky = s3_sticky | (normalized[49:0] != 50'd0);
    wire        round_up = guard & (sticky | fraction[0]);
    wire [23:0] rounded = {1'b0, fraction} + {23'd0, round_up};
    wire [9:0]  exponent = s3_exponent + 10'd1 - {3'd0, s3_leading_zeros} + {9'd0, rounded[23]};
    wire        cancelled = ~normalized[74];
    wire        underflow = exponent[9] | (exponent == 10'd0);
    wire        overflow = ~exponent[9] & (exponent[8:0] > 9'd254);

    // result select
    reg  [31:0] result;

    always @(*) begin
        if (s3_nan) begin
            result = 32'h7FC00000;
        end else if (s3_infinite) begin
            result = {s3_special_sign, 8'hFF, 23'd0};
        end else if (s3_zero) begin
            result = {s3_special_sign, 31'd0};
        end else if (cancelled) begin
            result = 32'd0;
        end else if (underflow) begin
            result = {s3_sign, 31'd0};
        end else if (overflow) begin
            result = {s3_sign, 8'hFF, 23'd0};
        end else begin
            result = {s3_sign, exponent[7:0], rounded[22:0]};
        end
    end

    // stage 4 register
    reg  [31:0] s4_result;

    always @(posedge clk) begin
        s4_result <= result;
    end

    assign r = s4_result;

endmodule
