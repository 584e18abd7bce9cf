module bank_map (
    input  [3:0]  log2n,
    input  [10:0] position,
    output [2:0]  bank,
    output [7:0]  word
);

    // odd sizes carry the radix-2 digit in bit 0, so the radix-4 digits sit one bit higher
    wire odd = log2n[0];

    wire [1:0] digit0 = odd ? position[2:1] : position[1:0];
    wire [1:0] digit1 = odd ? position[4:3] : position[3:2];
    wire [1:0] digit2 = odd ? position[6:5] : position[5:4];
    wire [1:0] digit3 = odd ? position[8:7] : position[7:6];
    wire [1:0] digit4 = odd ? position[10:9] : position[9:8];
    wire [1:0] digit5 = odd ? {1'b0, position[0]} : {1'b0, position[10]};

    // digit sum mod 4, as a tree of 2-bit adders
    wire [1:0] sum01 = digit0 + digit1;
    wire [1:0] sum23 = digit2 + digit3;
    wire [1:0] sum45 = digit4 + digit5;
    wire [1:0] sum0123 = sum01 + sum23;
    wire [1:0] sum = sum0123 + sum45;

    // position without its lowest radix-4 digit
    wire [8:0] rest = odd ? {position[10:3], position[0]} : position[10:2];

    assign bank = {rest[8], sum};
    assign word = rest[7:0];

endmodule
