module element_array #(
    parameter NUM_ELEMENTS = 4
) (
    input          clk,
    input          scan_en,

    input          element_enable,
    input  [2:0]   element_mode,
    input  [2:0]   element_slot,
    input          element_first,
    input          element_final,

    input  [255:0] read_data,
    input  [63:0]  coef_read_data,
    input  [191:0] twiddle_data,

    output [255:0] write_data
);

    `include "element_tables.vh"

    localparam [2:0] MODE_RADIX4 = 3'd1;
    localparam [2:0] MODE_RADIX2 = 3'd2;
    localparam [2:0] MODE_MULTIPLY = 3'd3;
    localparam [2:0] MODE_FIR = 3'd4;
    localparam [2:0] MODE_CORR = 3'd5;

    localparam [1:0] PORT_A = 2'd0;
    localparam [1:0] PORT_B = 2'd1;
    localparam [1:0] PORT_C = 2'd2;

    function integer max3;
        input integer first_count;
        input integer second_count;
        input integer third_count;
        begin
            max3 = first_count;
            if (second_count > max3) begin
                max3 = second_count;
            end
            if (third_count > max3) begin
                max3 = third_count;
            end
        end
    endfunction

    localparam MULTIPLY_HOLDS = 6;
    localparam MULTIPLY_HOLD_SLOT = 3'd1;
    localparam HOLDS = max3(R4_HOLDS, R2_HOLDS, MULTIPLY_HOLDS);
    localparam SOURCE_COUNT = SOURCE_HOLD + HOLDS;

    localparam [31:0] FLOAT_ONE = 32'h3f800000;
    localparam [31:0] FLOAT_NEG_ZERO = 32'h80000000;

    generate
        if (NUM_ELEMENTS != TABLE_ELEMENTS) begin : g_element_count_check
            $error("element_array: NUM_ELEMENTS is %0d, the schedule tables are for %0d elements", NUM_ELEMENTS, TABLE_ELEMENTS);
        end
    endgenerate

    // complex multiply: p and q in slot 1, the completions four cycles later from level-2 holds
    function [5:0] multiply_operand;
        input [1:0] element;
        input [1:0] port;
        begin
            case ({element, port})
                {2'd0, PORT_A}: multiply_operand = SOURCE_READ0_IM;
                {2'd0, PORT_B}: multiply_operand = SOURCE_COEF_IM;
                {2'd1, PORT_A}: multiply_operand = SOURCE_READ0_IM;
                {2'd1, PORT_B}: multiply_operand = SOURCE_COEF_RE;
                {2'd2, PORT_A}: multiply_operand = SOURCE_HOLD + 6'd3;
                {2'd2, PORT_B}: multiply_operand = SOURCE_HOLD + 6'd4;
                {2'd2, PORT_C}: multiply_operand = SOURCE_RESULT0;
                {2'd3, PORT_A}: multiply_operand = SOURCE_HOLD + 6'd3;
                {2'd3, PORT_B}: multiply_operand = SOURCE_HOLD + 6'd5;
                {2'd3, PORT_C}: multiply_operand = SOURCE_RESULT1;
                default: multiply_operand = SOURCE_NEG_ZERO;
            endcase
        end
    endfunction

    function [5:0] multiply_hold_source;
        input [4:0] hold;
        begin
            case (hold)
                5'd0: multiply_hold_source = SOURCE_READ0_RE;
                5'd1: multiply_hold_source = SOURCE_COEF_RE;
                5'd2: multiply_hold_source = SOURCE_COEF_IM;
                5'd3: multiply_hold_source = SOURCE_HOLD + 6'd0;
                5'd4: multiply_hold_source = SOURCE_HOLD + 6'd1;
                5'd5: multiply_hold_source = SOURCE_HOLD + 6'd2;
                default: multiply_hold_source = SOURCE_NEG_ZERO;
            endcase
        end
    endfunction

    // filters: element e keeps accumulator e of one output, elements 0 and 2 form the final sums
    function [5:0] filter_operand;
        input [1:0] element;
        input [1:0] port;
        input       first_tap;
        input       last_sum;
        begin
            if (last_sum && element == 2'd0) begin
                filter_operand = port == PORT_A ? SOURCE_RESULT0 : (port == PORT_B ? SOURCE_ONE : SOURCE_RESULT1);
            end else if (last_sum && element == 2'd2) begin
                filter_operand = port == PORT_A ? SOURCE_RESULT2 : (port == PORT_B ? SOURCE_ONE : SOURCE_RESULT3);
            end else if (port == PORT_C) begin
                filter_operand = first_tap ? SOURCE_NEG_ZERO : SOURCE_RESULT0 + {4'd0, element};
            end else begin
                case ({element, port})
                    {2'd0, PORT_A}: filter_operand = SOURCE_READ0_RE;
                    {2'd0, PORT_B}: filter_operand = SOURCE_COEF_RE;
                    {2'd1, PORT_A}: filter_operand = SOURCE_READ0_IM;
                    {2'd1, PORT_B}: filter_operand = SOURCE_COEF_IM;
                    {2'd2, PORT_A}: filter_operand = SOURCE_READ0_RE;
                    {2'd2, PORT_B}: filter_operand = SOURCE_COEF_IM;
                    {2'd3, PORT_A}: filter_operand = SOURCE_READ0_IM;
                    default: filter_operand = SOURCE_COEF_RE;
                endcase
            end
        end
    endfunction

    // FIR negates x.im on element 1, correlation negates x.re on element 2
    function filter_negate;
        input [2:0] mode;
        input [1:0] element;
        input [1:0] port;
        input       last_sum;
        begin
            filter_negate = ~last_sum && port == PORT_A && (mode == MODE_FIR ? element == 2'd1 : element == 2'd2);
        end
    endfunction

    function [5:0] operand_source;
        input [2:0] mode;
        input [1:0] element;
        input [1:0] port;
        input [2:0] slot;
        input       first_tap;
        input       last_sum;
        begin
            case (mode)
                MODE_RADIX4: operand_source = r4_operand(element, port, slot);
                MODE_RADIX2: operand_source = r2_operand(element, port, slot);
                MODE_MULTIPLY: operand_source = multiply_operand(element, port);
                MODE_FIR: operand_source = filter_operand(element, port, first_tap, last_sum);
                MODE_CORR: operand_source = filter_operand(element, port, first_tap, last_sum);
                default: operand_source = SOURCE_NEG_ZERO;
            endcase
        end
    endfunction

    function operand_negate;
        input [2:0] mode;
        input [1:0] element;
        input [1:0] port;
        input [2:0] slot;
        input       last_sum;
        begin
            case (mode)
                MODE_RADIX4: operand_negate = r4_negate(element, port, slot);
                MODE_RADIX2: operand_negate = r2_negate(element, port, slot);
                MODE_MULTIPLY: operand_negate = element == 2'd2 && port == PORT_C;
                MODE_FIR: operand_negate = filter_negate(mode, element, port, last_sum);
                MODE_CORR: operand_negate = filter_negate(mode, element, port, last_sum);
                default: operand_negate = 1'b0;
            endcase
        end
    endfunction

    // sources a port can select in any mode, so each multiplexer has only its own inputs
    function operand_uses;
        input [1:0] element;
        input [1:0] port;
        input [5:0] source;
        integer slot;
        integer flag;
        begin
            operand_uses = 1'b0;
            for (slot = 0; slot < 8; slot = slot + 1) begin
                if (slot < R4_PERIOD && r4_operand(element, port, slot) == source) begin
                    operand_uses = 1'b1;
                end
                if (slot < R2_PERIOD && r2_operand(element, port, slot) == source) begin
                    operand_uses = 1'b1;
                end
            end
            if (multiply_operand(element, port) == source) begin
                operand_uses = 1'b1;
            end
            for (flag = 0; flag < 4; flag = flag + 1) begin
                if (filter_operand(element, port, flag[0], flag[1]) == source) begin
                    operand_uses = 1'b1;
                end
            end
        end
    endfunction

    // element pipeline and operand store clock
    wire element_clk;

    clock_gate u_element_gate (
        .clk         (clk),
        .enable      (element_enable),
        .test_enable (scan_en),
        .gated_clk   (element_clk)
    );

    // operand sources
    wire [31:0] source_value [0:SOURCE_COUNT-1];
    wire [31:0] result [0:NUM_ELEMENTS-1];
    wire [31:0] hold [0:HOLDS-1];

    genvar j;
    genvar e;
    genvar p;
    genvar s;
    genvar h;

    generate
        for (j = 0; j < 4; j = j + 1) begin : g_read_source
            assign source_value[SOURCE_READ0_RE + 2 * j] = read_data[64 * j +: 32];
            assign source_value[SOURCE_READ0_IM + 2 * j] = read_data[64 * j + 32 +: 32];
        end
        for (j = 0; j < 3; j = j + 1) begin : g_twiddle_source
            assign source_value[SOURCE_TWIDDLE1_RE + 2 * j] = twiddle_data[64 * j +: 32];
            assign source_value[SOURCE_TWIDDLE1_IM + 2 * j] = twiddle_data[64 * j + 32 +: 32];
        end
        for (e = 0; e < NUM_ELEMENTS; e = e + 1) begin : g_result_source
            assign source_value[SOURCE_RESULT0 + e] = result[e];
        end
        for (h = 0; h < HOLDS; h = h + 1) begin : g_hold_source
            assign source_value[SOURCE_HOLD + h] = hold[h];
        end
    endgenerate

    assign source_value[SOURCE_ONE] = FLOAT_ONE;
    assign source_value[SOURCE_NEG_ZERO] = FLOAT_NEG_ZERO;
    assign source_value[SOURCE_COEF_RE] = coef_read_data[31:0];
    assign source_value[SOURCE_COEF_IM] = coef_read_data[63:32];

    // hold registers, loaded in their slot of the current mode
    generate
        for (h = 0; h < HOLDS; h = h + 1) begin : g_hold
            localparam [5:0] R4_SOURCE = h < R4_HOLDS ? r4_hold_source(h) : SOURCE_NEG_ZERO;
            localparam [5:0] R2_SOURCE = h < R2_HOLDS ? r2_hold_source(h) : SOURCE_NEG_ZERO;
            localparam [5:0] MULTIPLY_SOURCE = h < MULTIPLY_HOLDS ? multiply_hold_source(h) : SOURCE_NEG_ZERO;

            wire load_radix4 = element_mode == MODE_RADIX4 && h < R4_HOLDS && element_slot == r4_hold_slot(h);
            wire load_radix2 = element_mode == MODE_RADIX2 && h < R2_HOLDS && element_slot == r2_hold_slot(h);
            wire load_multiply = element_mode == MODE_MULTIPLY && h < MULTIPLY_HOLDS && element_slot == MULTIPLY_HOLD_SLOT;

            reg        load;
            reg [1:0]  choice;
            reg [31:0] hold_input;

            always @(posedge element_clk) begin
                load <= load_radix4 | load_radix2 | load_multiply;
                choice <= {load_multiply, load_radix2};
            end

            always @(*) begin
                case (choice)
                    2'b01: hold_input = source_value[R2_SOURCE];
                    2'b10: hold_input = source_value[MULTIPLY_SOURCE];
                    default: hold_input = source_value[R4_SOURCE];
                endcase
            end

            // each hold register has a clock gate of its own, enabled by its registered load
            wire        hold_clk;
            reg  [31:0] hold_q;

            clock_gate u_hold_gate (
                .clk         (element_clk),
                .enable      (load),
                .test_enable (scan_en),
                .gated_clk   (hold_clk)
            );

            always @(posedge hold_clk) begin
                hold_q <= hold_input;
            end

            assign hold[h] = hold_q;
        end
    endgenerate

    // elements with their operand multiplexers
    generate
        for (e = 0; e < NUM_ELEMENTS; e = e + 1) begin : g_element
            wire [31:0] operand [0:2];

            for (p = 0; p < 3; p = p + 1) begin : g_port
                wire [5:0] next_source = operand_source(element_mode, e, p, element_slot, element_first, element_final);
                wire       next_negate = operand_negate(element_mode, e, p, element_slot, element_final);

                reg         negate;
                wire [31:0] term [0:SOURCE_COUNT-1];
                reg  [31:0] selected;
                integer     k;

                always @(posedge element_clk) begin
                    negate <= next_negate;
                end

                // The sign and exponent bits have a select of their own, because they start the
                // longest path through the first stage of the element.
                for (s = 0; s < SOURCE_COUNT; s = s + 1) begin : g_source
                    if (operand_uses(e, p, s)) begin : g_used
                        reg select_exponent;
                        reg select_fraction;

                        always @(posedge element_clk) begin
                            select_exponent <= next_source == s;
                            select_fraction <= next_source == s;
                        end

                        assign term[s] = {source_value[s][31:23] & {9{select_exponent}}, source_value[s][22:0] & {23{select_fraction}}};
                    end else begin : g_unused
                        assign term[s] = 32'd0;
                    end
                end

                always @(*) begin
                    selected = 32'd0;
                    for (k = 0; k < SOURCE_COUNT; k = k + 1) begin
                        selected = selected | term[k];
                    end
                end

                assign operand[p] = {selected[31] ^ negate, selected[30:0]};
            end

            fma32 u_element (
                .clk (element_clk),
                .a   (operand[0]),
                .b   (operand[1]),
                .c   (operand[2]),
                .r   (result[e])
            );
        end
    endgenerate

    // write ports
    generate
        for (j = 0; j < 4; j = j + 1) begin : g_write
            reg [63:0] data;

            always @(*) begin
                case (element_mode)
                    MODE_RADIX4: data = {source_value[r4_write_source(j, 1'b1)], source_value[r4_write_source(j, 1'b0)]};
                    MODE_RADIX2: data = {source_value[r2_write_source(j, 1'b1)], source_value[r2_write_source(j, 1'b0)]};
                    MODE_MULTIPLY: data = {result[3], result[2]};
                    MODE_FIR: data = {result[2], result[0]};
                    MODE_CORR: data = {result[2], result[0]};
                    default: data = 64'd0;
                endcase
            end

            assign write_data[64 * j +: 64] = data;
        end
    endgenerate

endmodule
