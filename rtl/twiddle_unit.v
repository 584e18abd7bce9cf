module twiddle_unit (
    input          clk,

    input          twiddle_valid,
    input  [10:0]  twiddle_exponent,
    input  [1:0]   twiddle_select,
    input          twiddle_inverse,

    output         twiddle_read_valid,
    output         twiddle_read_bank,
    output [7:0]   twiddle_read_word,
    input  [63:0]  twiddle_read_data,

    output [191:0] twiddle_data
);

    // table index e mod 512 is word e[8:1] of bank e[0]
    assign twiddle_read_valid = twiddle_valid;
    assign twiddle_read_bank = twiddle_exponent[0];
    assign twiddle_read_word = twiddle_exponent[8:1];

    // quadrant and target follow the read through the bank and the crossbar register
    reg       s1_valid;
    reg [1:0] s1_quadrant;
    reg [1:0] s1_select;
    reg       s1_inverse;
    reg       s2_valid;
    reg [1:0] s2_quadrant;
    reg [1:0] s2_select;
    reg       s2_inverse;
    reg       s3_valid;
    reg [1:0] s3_quadrant;
    reg [1:0] s3_select;
    reg       s3_inverse;

    always @(posedge clk) begin
        s1_valid <= twiddle_valid;
        s1_quadrant <= twiddle_exponent[10:9];
        s1_select <= twiddle_select;
        s1_inverse <= twiddle_inverse;
        s2_valid <= s1_valid;
        s2_quadrant <= s1_quadrant;
        s2_select <= s1_select;
        s2_inverse <= s1_inverse;
        s3_valid <= s2_valid;
        s3_quadrant <= s2_quadrant;
        s3_select <= s2_select;
        s3_inverse <= s2_inverse;
    end

    // quadrant mapping, W^(512q + r) = T[r] * (-i)^q
    wire [31:0] table_re = twiddle_read_data[31:0];
    wire [31:0] table_im = twiddle_read_data[63:32];

    reg [31:0] mapped_re;
    reg [31:0] mapped_im;

    always @(*) begin
        case (s3_quadrant)
            2'd0: begin
                mapped_re = table_re;
                mapped_im = table_im;
            end
            2'd1: begin
                mapped_re = table_im;
                mapped_im = {~table_re[31], table_re[30:0]};
            end
            2'd2: begin
                mapped_re = {~table_re[31], table_re[30:0]};
                mapped_im = {~table_im[31], table_im[30:0]};
            end
            default: begin
                mapped_re = {~table_im[31], table_im[30:0]};
                mapped_im = table_re;
            end
        endcase
    end

    // conjugate for inverse transforms
    wire [63:0] twiddle = {mapped_im[31] ^ s3_inverse, mapped_im[30:0], mapped_re};

    reg [63:0] twiddle1;
    reg [63:0] twiddle2;
    reg [63:0] twiddle3;

    always @(posedge clk) begin
        if (s3_valid && s3_select == 2'd1) begin
            twiddle1 <= twiddle;
        end
        if (s3_valid && s3_select == 2'd2) begin
            twiddle2 <= twiddle;
        end
        if (s3_valid && s3_select == 2'd3) begin
            twiddle3 <= twiddle;
        end
    end

    assign twiddle_data = {twiddle3, twiddle2, twiddle1};

endmodule
