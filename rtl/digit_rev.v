module digit_rev #(
    parameter INVERSE = 0
) (
    input      [3:0]  log2n,
    input      [10:0] value,
    output reg [10:0] result
);

    // bit index of a position lands on this bit of its reversed index, and odd sizes move the radix-2 digit to the top
    function integer target_bit;
        input integer size;
        input integer index;
        integer digits;
        begin
            digits = (size + 1) / 2;
            if (size % 2 == 1 && index == 0) begin
                target_bit = size - 1;
            end else if (size % 2 == 1) begin
                target_bit = 2 * (digits - 1 - (index + 1) / 2) + (index + 1) % 2;
            end else begin
                target_bit = 2 * (digits - 1 - index / 2) + index % 2;
            end
        end
    endfunction

    integer size;
    integer index;

    always @(*) begin
        result = 11'd0;
        for (size = 4; size <= 11; size = size + 1) begin
            if (log2n == size) begin
                for (index = 0; index < size; index = index + 1) begin
                    if (INVERSE) begin
                        result[index] = value[target_bit(size, index)];
                    end else begin
                        result[target_bit(size, index)] = value[index];
                    end
                end
            end
        end
    end

endmodule
