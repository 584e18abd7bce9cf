module addr_gen (
    input         clk,
    input         rst,

    input         kernel_start,
    input  [3:0]  kernel_code,
    input  [3:0]  kernel_log2n,
    input  [11:0] kernel_taps,
    input         kernel_group,
    output        kernel_busy,
    output        kernel_done,
    output        twiddle_released,
    output        coef_released,

    output        compute_group,
    output        compute_inplace,
    output [3:0]  read_valid,
    output [3:0]  read_zero,
    output [11:0] read_bank,
    output [31:0] read_word,
    output [3:0]  write_valid,
    output [11:0] write_bank,
    output [31:0] write_word,
    output        coef_read_valid,
    output [10:0] coef_read_index,

    output        twiddle_valid,
    output [10:0] twiddle_exponent,
    output [1:0]  twiddle_select,
    output        twiddle_inverse,

    output        element_enable,
    output [2:0]  element_mode,
    output [2:0]  element_slot,
    output        element_first,
    output        element_final
);

    `include "schedule_edges.vh"

    localparam [3:0] KERNEL_FFT = 4'd0;
    localparam [3:0] KERNEL_IFFT = 4'd1;
    localparam [3:0] KERNEL_FIR = 4'd2;
    localparam [3:0] KERNEL_CORR = 4'd3;
    localparam [3:0] KERNEL_CMUL = 4'd4;
    localparam [3:0] KERNEL_PULSE = 4'd5;

    localparam [2:0] MODE_IDLE = 3'd0;
    localparam [2:0] MODE_RADIX4 = 3'd1;
    localparam [2:0] MODE_RADIX2 = 3'd2;
    localparam [2:0] MODE_MULTIPLY = 3'd3;
    localparam [2:0] MODE_FIR = 3'd4;
    localparam [2:0] MODE_CORR = 3'd5;

    localparam [2:0] STATE_IDLE = 3'd0;
    localparam [2:0] STATE_PREPARE = 3'd1;
    localparam [2:0] STATE_STAGE = 3'd2;
    localparam [2:0] STATE_GAP = 3'd3;
    localparam [2:0] STATE_LINEAR = 3'd4;
    localparam [2:0] STATE_DRAIN = 3'd5;

    localparam [1:0] PHASE_TRANSFORM = 2'd0;
    localparam [1:0] PHASE_MULTIPLY = 2'd1;

    function integer minimum;
        input integer first_value;
        input integer second_value;
        begin
            minimum = first_value < second_value ? first_value : second_value;
        end
    endfunction

    function integer maximum;
        input integer first_value;
        input integer second_value;
        begin
            maximum = first_value > second_value ? first_value : second_value;
        end
    endfunction

    // A butterfly starts START_DELAY edges after its stage start, and its requests load two edges
    // ahead of their bank edge. Entry 0 of the read side serves bank edges 0 to II-1 of a butterfly
    // and entry 1 the next II. The write side and the element controls replay the stage start later,
    // so that a stage can begin while the one before still writes.
    localparam R4_READ_MIN = minimum(minimum(R4_READ_EDGE0, R4_READ_EDGE1), minimum(R4_READ_EDGE2, R4_READ_EDGE3));
    localparam R4_READ_MAX = maximum(maximum(R4_READ_EDGE0, R4_READ_EDGE1), maximum(R4_READ_EDGE2, R4_READ_EDGE3));
    localparam R4_TWIDDLE_MIN = minimum(minimum(R4_TWIDDLE_EDGE1, R4_TWIDDLE_EDGE2), R4_TWIDDLE_EDGE3);
    localparam R4_TWIDDLE_MAX = maximum(maximum(R4_TWIDDLE_EDGE1, R4_TWIDDLE_EDGE2), R4_TWIDDLE_EDGE3);
    localparam R4_WRITE_MIN = minimum(minimum(R4_WRITE_EDGE0, R4_WRITE_EDGE1), minimum(R4_WRITE_EDGE2, R4_WRITE_EDGE3));
    localparam R4_WRITE_MAX = maximum(maximum(R4_WRITE_EDGE0, R4_WRITE_EDGE1), maximum(R4_WRITE_EDGE2, R4_WRITE_EDGE3));
    localparam R2_READ_MIN = minimum(R2_READ_EDGE0, R2_READ_EDGE1);
    localparam R2_READ_MAX = maximum(R2_READ_EDGE0, R2_READ_EDGE1);
    localparam R2_WRITE_MIN = minimum(R2_WRITE_EDGE0, R2_WRITE_EDGE1);
    localparam R2_WRITE_MAX = maximum(R2_WRITE_EDGE0, R2_WRITE_EDGE1);

    localparam START_DELAY = 5;
    localparam R4_WRITE_DELAY = R4_WRITE_MIN;
    localparam R2_WRITE_DELAY = R2_WRITE_MIN;
    localparam R4_ELEMENT_DELAY = START_DELAY + R4_READ_MIN;
    localparam R2_ELEMENT_DELAY = START_DELAY + R2_READ_MIN;
    localparam R4_ELEMENT_SLOT = (R4_ELEMENT_DELAY - 3) % R4_PERIOD;
    localparam R2_ELEMENT_SLOT = (R2_ELEMENT_DELAY - 3) % R2_PERIOD;
    localparam DELAY_LINE = maximum(maximum(R4_WRITE_DELAY, R2_WRITE_DELAY), maximum(R4_ELEMENT_DELAY, R2_ELEMENT_DELAY));

    // drain between stages: the first read of a stage follows the last write of the one before
    localparam DRAIN_R4_R4 = R4_WRITE_MAX - R4_READ_MIN - R4_PERIOD + 1;
    localparam DRAIN_R4_R2 = R4_WRITE_MAX - R2_READ_MIN - R4_PERIOD + 1;
    localparam DRAIN_R2_R4 = R2_WRITE_MAX - R4_READ_MIN - R2_PERIOD + 1;

    // complex multiply: read on even, write on odd request cycles
    localparam MULTIPLY_WRITE_DELAY = 11;
    // filters: writes follow the final sums, the next group reads after the last write
    localparam FILTER_WRITE_START = 6;
    localparam FILTER_GROUP_END = 9;

    generate
        if (R4_READ_MAX >= 2 * R4_PERIOD || R4_TWIDDLE_MAX >= 2 * R4_PERIOD || R2_READ_MAX >= 2 * R2_PERIOD || R2_TWIDDLE_EDGE1 >= 2 * R2_PERIOD) begin : g_read_span_check
            $error("addr_gen: a read of the schedule lies beyond the second read entry");
        end
        if (R4_READ_MIN < 0 || R4_TWIDDLE_MIN < 0 || R2_READ_MIN < 0 || R2_TWIDDLE_EDGE1 < 0) begin : g_read_start_check
            $error("addr_gen: the schedule reads before the butterfly start");
        end
        if (R4_WRITE_MAX - R4_WRITE_MIN >= R4_PERIOD || R2_WRITE_MAX - R2_WRITE_MIN >= R2_PERIOD) begin : g_write_span_check
            $error("addr_gen: the writes of one butterfly span more than one period");
        end
        if (DRAIN_R4_R4 < 4 || DRAIN_R4_R2 < 4 || DRAIN_R2_R4 < 4 || DRAIN_R4_R4 > 20 || DRAIN_R4_R2 > 20 || DRAIN_R2_R4 > 20) begin : g_drain_check
            $error("addr_gen: stage drain outside 4 to 20 cycles");
        end
    endgenerate

    // kernel registers
    reg        busy;
    reg [3:0]  code;
    reg [3:0]  log2n;
    reg [11:0] taps;
    reg        group;
    reg        done;
    reg        twiddle_release;
    reg        coef_release;

    wire        odd = log2n[0];
    wire [2:0]  last_stage = log2n[3:1] - {2'd0, ~odd};
    wire [10:0] size_mask = ~(11'h7ff << log2n);

    // phase sequencing
    reg  [2:0] state;
    reg  [1:0] phase;
    reg  [2:0] stage;
    reg        transposed;
    reg        inverse;
    reg        stage_start;
    reg  [4:0] gap_count;
    reg        linear_start;
    wire       activity;
    wire       stage_end;
    wire       linear_end;

    wire       uses_twiddles = code == KERNEL_FFT || code == KERNEL_IFFT || code == KERNEL_PULSE;
    wire       uses_coefs = code == KERNEL_FIR || code == KERNEL_CORR || code == KERNEL_CMUL || code == KERNEL_PULSE;
    wire       linear_kernel = code == KERNEL_FIR || code == KERNEL_CORR || code == KERNEL_CMUL;
    wire       final_stage = transposed ? stage == last_stage : stage == 3'd0;
    wire [2:0] next_stage = transposed ? stage + 3'd1 : stage - 3'd1;
    wire       next_radix2 = odd && next_stage == 3'd0;
    wire       pulse_multiply = code == KERNEL_PULSE && phase == PHASE_TRANSFORM;
    wire       pulse_inverse = code == KERNEL_PULSE && phase == PHASE_MULTIPLY;

    // stage parameters, valid from the cycle of stage_start
    reg        stage_radix2;
    reg [3:0]  stage_shift;
    reg [10:0] stage_low_mask;
    reg [9:0]  stage_last;
    reg [8:0]  digit_low;
    reg [8:0]  digit_high;

    wire       radix2 = odd && stage == 3'd0;
    wire [3:0] shift = odd ? (stage == 3'd0 ? 4'd0 : {stage, 1'b0} - 4'd1) : {stage, 1'b0};
    wire       digit_removed = odd ? stage == 3'd1 : stage == 3'd0;
    wire [3:0] digit_position = odd && stage == 3'd0 ? 4'd0 : shift - 4'd2;

    always @(posedge clk) begin
        stage_radix2 <= radix2;
        stage_shift <= shift;
        stage_low_mask <= ~(11'h7ff << shift);
        stage_last <= radix2 ? size_mask[10:1] : {1'b0, size_mask[10:2]};
        digit_low <= digit_removed ? 9'd0 : 9'd1 << digit_position;
        digit_high <= digit_removed || radix2 ? 9'd0 : 9'd2 << digit_position;
    end

    always @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
            state <= STATE_IDLE;
            stage_start <= 1'b0;
            linear_start <= 1'b0;
            done <= 1'b0;
            twiddle_release <= 1'b0;
            coef_release <= 1'b0;
        end else begin
            stage_start <= 1'b0;
            linear_start <= 1'b0;
            done <= 1'b0;
            twiddle_release <= 1'b0;
            coef_release <= 1'b0;
            case (state)
                STATE_IDLE: begin
                    if (kernel_start) begin
                        busy <= 1'b1;
                        state <= STATE_PREPARE;
                    end
                end
                STATE_PREPARE: begin
                    twiddle_release <= ~uses_twiddles;
                    coef_release <= ~uses_coefs;
                    if (linear_kernel) begin
                        linear_start <= 1'b1;
                        state <= STATE_LINEAR;
                    end else begin
                        stage_start <= 1'b1;
                        state <= STATE_STAGE;
                    end
                end
                STATE_STAGE: begin
                    if (stage_end) begin
                        state <= final_stage ? STATE_DRAIN : STATE_GAP;
                    end
                end
                STATE_GAP: begin
                    if (gap_count == 5'd0) begin
                        stage_start <= 1'b1;
                        state <= STATE_STAGE;
                    end
                end
                STATE_LINEAR: begin
                    if (linear_end) begin
                        state <= STATE_DRAIN;
                    end
                end
                default: begin
                    if (~activity) begin
                        if (pulse_multiply) begin
                            linear_start <= 1'b1;
                            state <= STATE_LINEAR;
                        end else if (pulse_inverse) begin
                            coef_release <= 1'b1;
                            stage_start <= 1'b1;
                            state <= STATE_STAGE;
                        end else begin
                            busy <= 1'b0;
                            done <= 1'b1;
                            twiddle_release <= uses_twiddles;
                            coef_release <= uses_coefs && code != KERNEL_PULSE;
                            state <= STATE_IDLE;
                        end
                    end
                end
            endcase
        end
    end

    // kernel, stage order and gap
    always @(posedge clk) begin
        if (state == STATE_IDLE) begin
            code <= kernel_code;
            log2n <= kernel_log2n;
            taps <= kernel_taps;
            group <= kernel_group;
            phase <= PHASE_TRANSFORM;
            transposed <= 1'b0;
            inverse <= kernel_code == KERNEL_IFFT;
            stage <= kernel_log2n[3:1] - {2'd0, ~kernel_log2n[0]};
        end
        if (state == STATE_DRAIN && ~activity && code == KERNEL_PULSE) begin
            phase <= phase + 2'd1;
        end
        if (state == STATE_DRAIN && ~activity && pulse_inverse) begin
            transposed <= 1'b1;
            inverse <= 1'b1;
            stage <= 3'd0;
        end
        if (state == STATE_GAP && gap_count == 5'd2) begin
            stage <= next_stage;
        end
        if (state == STATE_STAGE && stage_end) begin
            if (stage_radix2) begin
                gap_count <= DRAIN_R2_R4 - 2;
            end else if (next_radix2) begin
                gap_count <= DRAIN_R4_R2 - 2;
            end else begin
                gap_count <= DRAIN_R4_R4 - 2;
            end
        end else if (gap_count != 5'd0) begin
            gap_count <= gap_count - 5'd1;
        end
    end

    // butterfly base: the butterfly number with a zero digit inserted at the stage digit
    function [10:0] butterfly_base;
        input [9:0]  number;
        input [10:0] low_mask;
        input        radix2_stage;
        reg   [10:0] high;
        reg   [10:0] digit;
        begin
            high = radix2_stage ? {number, 1'b0} : {number[8:0], 2'b00};
            digit = radix2_stage ? {low_mask[9:0], 1'b1} : {low_mask[8:0], 2'b11};
            butterfly_base = ({1'b0, number} & low_mask) | (high & ~digit);
        end
    endfunction

    function [9:0] reverse_digits;
        input [9:0] value;
        integer q;
        begin
            for (q = 0; q < 5; q = q + 1) begin
                reverse_digits[2 * q +: 2] = value[2 * (4 - q) +: 2];
            end
        end
    endfunction

    // twiddle exponent of input 1
    function [9:0] first_exponent;
        input [9:0]  number;
        input [3:0]  shift_amount;
        input [10:0] low_mask;
        input        radix2_stage;
        input        transposed_order;
        reg   [9:0]  reversed;
        begin
            reversed = reverse_digits(number >> shift_amount);
            if (transposed_order) begin
                first_exponent = (number & low_mask[9:0]) << (4'd11 - shift_amount - (radix2_stage ? 4'd1 : 4'd2));
            end else begin
                first_exponent = radix2_stage ? reversed : {1'b0, reversed[9:1]};
            end
        end
    endfunction

    function [8:0] digit_mask;
        input [1:0] digit;
        input [8:0] low;
        input [8:0] high;
        begin
            digit_mask = (digit[0] ? low : 9'd0) | (digit[1] ? high : 9'd0);
        end
    endfunction

    // read side: butterfly counter, base register, entries 0 and 1
    reg        read_active;
    reg        issuing;
    reg [9:0]  butterfly;
    reg [2:0]  read_slot;
    reg        base_valid;
    reg [10:0] base;
    reg [9:0]  base_exponent;
    reg        entry0_valid;
    reg [8:0]  entry0_rest;
    reg [1:0]  entry0_sum;
    reg [9:0]  entry0_exponent;
    reg        entry1_valid;
    reg [8:0]  entry1_rest;
    reg [1:0]  entry1_sum;
    reg [9:0]  entry1_exponent;

    wire [2:0] read_period_last = stage_radix2 ? R2_PERIOD - 1 : R4_PERIOD - 1;
    wire       read_wrap = read_slot == read_period_last;

    assign stage_end = issuing && read_wrap && butterfly == stage_last;

    always @(posedge clk) begin
        if (rst) begin
            read_active <= 1'b0;
            issuing <= 1'b0;
            base_valid <= 1'b0;
            entry0_valid <= 1'b0;
            entry1_valid <= 1'b0;
        end else begin
            if (stage_start) begin
                read_active <= 1'b1;
                issuing <= 1'b1;
            end else begin
                if (stage_end) begin
                    issuing <= 1'b0;
                end
                if (~issuing && ~base_valid && ~entry0_valid && ~entry1_valid) begin
                    read_active <= 1'b0;
                end
            end
            if (read_active && read_slot == 3'd0) begin
                base_valid <= issuing;
            end
            if (read_active && read_slot == 3'd1) begin
                entry0_valid <= base_valid;
                entry1_valid <= entry0_valid;
            end
        end
    end

    always @(posedge clk) begin
        if (stage_start) begin
            read_slot <= 3'd0;
            butterfly <= 10'd0;
        end else if (read_active) begin
            read_slot <= read_wrap ? 3'd0 : read_slot + 3'd1;
            if (read_wrap) begin
                butterfly <= butterfly + 10'd1;
            end
        end
    end

    wire [2:0] read_base_bank;
    wire [7:0] read_base_word;

    bank_map u_read_map (
        .log2n    (log2n),
        .position (base),
        .bank     (read_base_bank),
        .word     (read_base_word)
    );

    always @(posedge clk) begin
        if (read_slot == 3'd0) begin
            base <= butterfly_base(butterfly, stage_low_mask, stage_radix2);
            base_exponent <= first_exponent(butterfly, stage_shift, stage_low_mask, stage_radix2, transposed);
        end
        if (read_slot == 3'd1) begin
            entry0_rest <= {read_base_bank[2], read_base_word};
            entry0_sum <= read_base_bank[1:0];
            entry0_exponent <= base_exponent;
            entry1_rest <= entry0_rest;
            entry1_sum <= entry0_sum;
            entry1_exponent <= entry0_exponent;
        end
    end

    // read and twiddle taps, input j on read port j
    wire [3:0]  tap_read;
    wire [11:0] tap_read_bank;
    wire [31:0] tap_read_word;
    wire [2:0]  tap_twiddle;
    wire [32:0] tap_twiddle_exponent;

    genvar j;

    generate
        for (j = 0; j < 4; j = j + 1) begin : g_read_tap
            localparam R4_EDGE = r4_read_edge(j);
            localparam R2_EDGE = j < 2 ? r2_read_edge(j) : 0;
            localparam [2:0] R4_SLOT = (R4_EDGE + 2) % R4_PERIOD;
            localparam [2:0] R2_SLOT = (R2_EDGE + 2) % R2_PERIOD;

            wire       late = stage_radix2 ? R2_EDGE >= R2_PERIOD : R4_EDGE >= R4_PERIOD;
            wire       valid = late ? entry1_valid : entry0_valid;
            wire       radix4_fire = ~stage_radix2 && read_slot == R4_SLOT;
            wire       radix2_fire = stage_radix2 && j < 2 && read_slot == R2_SLOT;
            wire [8:0] rest = (late ? entry1_rest : entry0_rest) | digit_mask(j, digit_low, digit_high);
            wire [1:0] sum = (late ? entry1_sum : entry0_sum) + j;

            assign tap_read[j] = valid && (radix4_fire || radix2_fire);
            assign tap_read_bank[3 * j +: 3] = {rest[8], sum};
            assign tap_read_word[8 * j +: 8] = rest[7:0];
        end

        for (j = 1; j < 4; j = j + 1) begin : g_twiddle_tap
            localparam R4_EDGE = r4_twiddle_edge(j);
            localparam R2_EDGE = j < 2 ? r2_twiddle_edge(j) : 0;
            localparam [2:0] R4_SLOT = (R4_EDGE + 2) % R4_PERIOD;
            localparam [2:0] R2_SLOT = (R2_EDGE + 2) % R2_PERIOD;

            wire       late = stage_radix2 ? R2_EDGE >= R2_PERIOD : R4_EDGE >= R4_PERIOD;
            wire       valid = late ? entry1_valid : entry0_valid;
            wire       radix4_fire = ~stage_radix2 && read_slot == R4_SLOT;
            wire       radix2_fire = stage_radix2 && j < 2 && read_slot == R2_SLOT;
            wire [9:0] exponent = late ? entry1_exponent : entry0_exponent;

            assign tap_twiddle[j - 1] = valid && (radix4_fire || radix2_fire);
            assign tap_twiddle_exponent[11 * (j - 1) +: 11] = {1'b0, exponent} * j;
        end
    endgenerate

    // stage start replayed for the write side and the element controls
    reg  [DELAY_LINE-1:0] start_delay;
    wire                  write_start = stage_radix2 ? start_delay[R2_WRITE_DELAY - 1] : start_delay[R4_WRITE_DELAY - 1];
    wire                  element_start = stage_radix2 ? start_delay[R2_ELEMENT_DELAY - 1] : start_delay[R4_ELEMENT_DELAY - 1];

    always @(posedge clk) begin
        if (rst) begin
            start_delay <= {DELAY_LINE{1'b0}};
        end else begin
            start_delay <= {start_delay[DELAY_LINE-2:0], stage_start};
        end
    end

    // write side, with its own copy of the stage parameters
    reg        write_active;
    reg        write_issuing;
    reg [9:0]  write_butterfly;
    reg [2:0]  write_slot;
    reg        write_radix2;
    reg        write_inverse;
    reg [10:0] write_low_mask;
    reg [9:0]  write_last;
    reg [8:0]  write_digit_low;
    reg [8:0]  write_digit_high;
    reg        write_base_valid;
    reg [10:0] write_base;
    reg        write_entry_valid;
    reg [8:0]  write_entry_rest;
    reg [1:0]  write_entry_sum;

    wire [2:0] write_period_last = write_radix2 ? R2_PERIOD - 1 : R4_PERIOD - 1;
    wire       write_wrap = write_slot == write_period_last;
    wire       write_end = write_issuing && write_wrap && write_butterfly == write_last;

    always @(posedge clk) begin
        if (rst) begin
            write_active <= 1'b0;
            write_issuing <= 1'b0;
            write_base_valid <= 1'b0;
            write_entry_valid <= 1'b0;
        end else begin
            if (write_start) begin
                write_active <= 1'b1;
                write_issuing <= 1'b1;
            end else begin
                if (write_end) begin
                    write_issuing <= 1'b0;
                end
                if (~write_issuing && ~write_base_valid && ~write_entry_valid) begin
                    write_active <= 1'b0;
                end
            end
            if (write_active && write_slot == 3'd0) begin
                write_base_valid <= write_issuing;
            end
            if (write_active && write_slot == 3'd1) begin
                write_entry_valid <= write_base_valid;
            end
        end
    end

    always @(posedge clk) begin
        if (write_start) begin
            write_slot <= 3'd0;
            write_butterfly <= 10'd0;
            write_radix2 <= stage_radix2;
            write_inverse <= inverse;
            write_low_mask <= stage_low_mask;
            write_last <= stage_last;
            write_digit_low <= digit_low;
            write_digit_high <= digit_high;
        end else if (write_active) begin
            write_slot <= write_wrap ? 3'd0 : write_slot + 3'd1;
            if (write_wrap) begin
                write_butterfly <= write_butterfly + 10'd1;
            end
        end
    end

    wire [2:0] write_base_bank;
    wire [7:0] write_base_word;

    bank_map u_write_map (
        .log2n    (log2n),
        .position (write_base),
        .bank     (write_base_bank),
        .word     (write_base_word)
    );

    always @(posedge clk) begin
        if (write_slot == 3'd0) begin
            write_base <= butterfly_base(write_butterfly, write_low_mask, write_radix2);
        end
        if (write_slot == 3'd1) begin
            write_entry_rest <= {write_base_bank[2], write_base_word};
            write_entry_sum <= write_base_bank[1:0];
        end
    end

    // write taps, output k on write port k
    // The inverse butterfly is made by exchanging the write addresses of outputs 1 and 3.
    wire [3:0]  tap_write;
    wire [11:0] tap_write_bank;
    wire [31:0] tap_write_word;

    generate
        for (j = 0; j < 4; j = j + 1) begin : g_write_tap
            localparam R4_EDGE = r4_write_edge(j);
            localparam R2_EDGE = j < 2 ? r2_write_edge(j) : 0;
            localparam [2:0] R4_SLOT = (R4_EDGE + 2 - R4_WRITE_DELAY) % R4_PERIOD;
            localparam [2:0] R2_SLOT = (R2_EDGE + 2 - R2_WRITE_DELAY) % R2_PERIOD;
            localparam [1:0] SWAPPED = j == 1 ? 2'd3 : (j == 3 ? 2'd1 : j);

            wire       radix4_fire = ~write_radix2 && write_slot == R4_SLOT;
            wire       radix2_fire = write_radix2 && j < 2 && write_slot == R2_SLOT;
            wire [1:0] address = write_inverse && ~write_radix2 ? SWAPPED : j;
            wire [8:0] rest = write_entry_rest | digit_mask(address, write_digit_low, write_digit_high);
            wire [1:0] sum = write_entry_sum + address;

            assign tap_write[j] = write_entry_valid && (radix4_fire || radix2_fire);
            assign tap_write_bank[3 * j +: 3] = {rest[8], sum};
            assign tap_write_word[8 * j +: 8] = rest[7:0];
        end
    endgenerate

    // linear engine: complex multiply and the filters
    reg         linear_active;
    reg         linear_filter;
    reg  [13:0] linear_time;
    reg  [8:0]  filter_group;
    reg  [10:0] filter_origin;
    reg  [13:0] filter_index;
    reg  [13:0] filter_step;
    reg  [13:0] filter_span;
    reg  [13:0] filter_final_end;
    reg  [13:0] filter_write_start;
    reg  [13:0] filter_group_last;

    wire        filter_fir = code == KERNEL_FIR;
    wire [13:0] multiply_end = {2'd0, size_mask, 1'b0} + MULTIPLY_WRITE_DELAY;
    wire        filter_group_end = linear_time == filter_group_last;
    wire        filter_last_group = filter_group == size_mask[10:2];
    wire [10:0] next_origin = filter_fir ? filter_origin - 11'd4 : filter_origin + 11'd4;
    wire [13:0] output_step = filter_fir ? 14'h3fff : 14'd1;
    wire [13:0] tap_step = filter_fir ? 14'd2 : 14'h3ffe;

    assign linear_end = linear_active && (linear_filter ? filter_group_end && filter_last_group : linear_time == multiply_end);

    always @(posedge clk) begin
        if (rst) begin
            linear_active <= 1'b0;
        end else if (linear_start) begin
            linear_active <= 1'b1;
        end else if (linear_end) begin
            linear_active <= 1'b0;
        end
    end

    // Sample index n - k (FIR) or n + k (correlation) of the tap in flight. The step to the next
    // output, or back to the first output of the next tap, is registered a cycle ahead.
    always @(posedge clk) begin
        if (linear_start) begin
            linear_filter <= code == KERNEL_FIR || code == KERNEL_CORR;
            linear_time <= 14'd0;
            filter_group <= 9'd0;
            filter_origin <= filter_fir ? size_mask : 11'd0;
            filter_index <= filter_fir ? {3'd0, size_mask} : 14'd0;
            filter_step <= output_step;
            filter_span <= {taps, 2'b00};
            filter_final_end <= {taps, 2'b00} + 14'd4;
            filter_write_start <= {taps, 2'b00} + FILTER_WRITE_START;
            filter_group_last <= {taps, 2'b00} + FILTER_GROUP_END;
        end else if (linear_active) begin
            if (linear_filter && filter_group_end) begin
                linear_time <= 14'd0;
                filter_group <= filter_group + 9'd1;
                filter_origin <= next_origin;
                filter_index <= {3'd0, next_origin};
                filter_step <= output_step;
            end else begin
                linear_time <= linear_time + 14'd1;
                filter_index <= filter_index + filter_step;
                filter_step <= linear_time[1:0] == 2'd2 ? tap_step : output_step;
            end
        end
    end

    // linear request stage
    wire [10:0] multiply_sample = linear_time[11:1];
    wire [13:0] multiply_written = linear_time - MULTIPLY_WRITE_DELAY;
    wire        multiply_read = ~linear_time[0] && linear_time[13:1] <= {3'd0, size_mask};
    wire        multiply_write = linear_time[0] && linear_time >= MULTIPLY_WRITE_DELAY;
    wire [10:0] reversed_sample;

    digit_rev #(.INVERSE(0)) u_coef_reverse (
        .log2n  (log2n),
        .value  (multiply_sample),
        .result (reversed_sample)
    );

    wire [1:0]  filter_output = linear_time[1:0];
    wire [11:0] filter_tap = linear_time[13:2];
    wire        filter_taps = linear_time < filter_span;
    wire        filter_final = !filter_taps && linear_time < filter_final_end;
    wire        filter_write = linear_time >= filter_write_start;
    wire [1:0]  filter_write_output = linear_time[1:0] + 2'd2;
    wire [10:0] filter_destination = filter_fir ? filter_origin - {9'd0, filter_write_output} : filter_origin + {9'd0, filter_write_output};
    wire        filter_outside = filter_index[13] || (filter_index[12:0] & ~{2'd0, size_mask}) != 13'd0;

    reg         linear_read;
    reg         linear_zero;
    reg         linear_write;
    reg         linear_coef;
    reg  [10:0] linear_position;
    reg  [10:0] linear_coef_index;
    reg         linear_first;
    reg         linear_final;
    reg         linear_parity;

    always @(posedge clk) begin
        if (rst) begin
            linear_read <= 1'b0;
            linear_write <= 1'b0;
            linear_coef <= 1'b0;
        end else if (linear_filter) begin
            linear_read <= linear_active && filter_taps;
            linear_write <= linear_active && filter_write;
            linear_coef <= linear_active && filter_taps && filter_output == 2'd0;
        end else begin
            linear_read <= linear_active && multiply_read;
            linear_write <= linear_active && multiply_write;
            linear_coef <= linear_active && multiply_read;
        end
    end

    always @(posedge clk) begin
        if (linear_filter) begin
            linear_zero <= filter_outside;
            linear_position <= filter_write ? filter_destination : filter_index[10:0];
            linear_coef_index <= filter_tap[10:0];
            linear_first <= filter_taps && filter_tap == 12'd0;
            linear_final <= filter_final;
        end else begin
            linear_zero <= 1'b0;
            linear_position <= linear_time[0] ? multiply_written[11:1] : multiply_sample;
            linear_coef_index <= code == KERNEL_PULSE ? reversed_sample : multiply_sample;
            linear_first <= 1'b0;
            linear_final <= 1'b0;
        end
        linear_parity <= linear_time[0];
    end

    wire [2:0] linear_bank;
    wire [7:0] linear_word;

    bank_map u_linear_map (
        .log2n    (log2n),
        .position (linear_position),
        .bank     (linear_bank),
        .word     (linear_word)
    );

    // request registers
    reg [3:0]  read_valid_q;
    reg [3:0]  read_zero_q;
    reg [11:0] read_bank_q;
    reg [31:0] read_word_q;
    reg [3:0]  write_valid_q;
    reg [11:0] write_bank_q;
    reg [31:0] write_word_q;
    reg        coef_valid_q;
    reg [10:0] coef_index_q;
    reg        twiddle_valid_q;
    reg [10:0] twiddle_exponent_q;
    reg [1:0]  twiddle_select_q;
    reg        twiddle_inverse_q;
    reg        inplace_q;

    always @(posedge clk) begin
        if (rst) begin
            read_valid_q <= 4'd0;
            write_valid_q <= 4'd0;
            coef_valid_q <= 1'b0;
            twiddle_valid_q <= 1'b0;
            inplace_q <= 1'b0;
        end else begin
            read_valid_q <= tap_read | {3'd0, linear_read};
            write_valid_q <= tap_write | {3'd0, linear_write};
            coef_valid_q <= linear_coef;
            twiddle_valid_q <= tap_twiddle != 3'd0;
            inplace_q <= tap_read != 4'd0 || tap_write != 4'd0;
        end
    end

    always @(posedge clk) begin
        read_zero_q <= {3'd0, linear_read && linear_zero};
        read_bank_q <= linear_read ? {tap_read_bank[11:3], linear_bank} : tap_read_bank;
        read_word_q <= linear_read ? {tap_read_word[31:8], linear_word} : tap_read_word;
        write_bank_q <= linear_write ? {tap_write_bank[11:3], linear_bank} : tap_write_bank;
        write_word_q <= linear_write ? {tap_write_word[31:8], linear_word} : tap_write_word;
        coef_index_q <= linear_coef_index;
        twiddle_exponent_q <= tap_twiddle[0] ? tap_twiddle_exponent[10:0] : (tap_twiddle[1] ? tap_twiddle_exponent[21:11] : tap_twiddle_exponent[32:22]);
        twiddle_select_q <= tap_twiddle[0] ? 2'd1 : (tap_twiddle[1] ? 2'd2 : 2'd3);
        twiddle_inverse_q <= inverse;
    end

    // element controls: radix modes follow the replayed stage start, linear modes their own start
    reg [2:0] mode;
    reg [2:0] slot;
    reg [1:0] first_delay;
    reg [1:0] final_delay;
    reg       first_tap;
    reg       final_sum;

    wire [2:0] element_period_last = mode == MODE_RADIX4 ? R4_PERIOD - 1 : R2_PERIOD - 1;

    always @(posedge clk) begin
        if (rst) begin
            mode <= MODE_IDLE;
        end else if (done) begin
            mode <= MODE_IDLE;
        end else if (linear_start) begin
            mode <= code == KERNEL_FIR ? MODE_FIR : (code == KERNEL_CORR ? MODE_CORR : MODE_MULTIPLY);
        end else if (element_start) begin
            mode <= stage_radix2 ? MODE_RADIX2 : MODE_RADIX4;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            slot <= 3'd0;
            first_delay <= 2'd0;
            final_delay <= 2'd0;
            first_tap <= 1'b0;
            final_sum <= 1'b0;
        end else begin
            if (element_start) begin
                slot <= stage_radix2 ? R2_ELEMENT_SLOT : R4_ELEMENT_SLOT;
            end else if (mode == MODE_MULTIPLY) begin
                slot <= {2'd0, linear_parity};
            end else begin
                slot <= slot == element_period_last ? 3'd0 : slot + 3'd1;
            end
            first_delay <= {first_delay[0], linear_first};
            final_delay <= {final_delay[0], linear_final};
            first_tap <= first_delay[1];
            final_sum <= final_delay[1];
        end
    end

    assign activity = read_active || write_active || start_delay != {DELAY_LINE{1'b0}} || linear_active
                      || linear_read || linear_write || read_valid_q != 4'd0 || write_valid_q != 4'd0 || twiddle_valid_q;

    // checks
    always @(posedge clk) begin
        if (!rst) begin
            assert (!(kernel_start && busy)) else $error("addr_gen: kernel_start while a kernel runs");
            assert ((tap_twiddle & (tap_twiddle - 3'd1)) == 3'd0) else $error("addr_gen: two twiddle reads in one cycle");
            assert (!element_enable || state != STATE_IDLE) else $error("addr_gen: element clock enabled with no kernel in progress");
        end
    end

    assign kernel_busy = busy | done;
    assign kernel_done = done;
    assign twiddle_released = twiddle_release;
    assign coef_released = coef_release;

    assign compute_group = group;
    assign compute_inplace = inplace_q;
    assign read_valid = read_valid_q;
    assign read_zero = read_zero_q;
    assign read_bank = read_bank_q;
    assign read_word = read_word_q;
    assign write_valid = write_valid_q;
    assign write_bank = write_bank_q;
    assign write_word = write_word_q;
    assign coef_read_valid = coef_valid_q;
    assign coef_read_index = coef_index_q;

    assign twiddle_valid = twiddle_valid_q;
    assign twiddle_exponent = twiddle_exponent_q;
    assign twiddle_select = twiddle_select_q;
    assign twiddle_inverse = twiddle_inverse_q;

    assign element_enable = busy;
    assign element_mode = mode;
    assign element_slot = slot;
    assign element_first = first_tap;
    assign element_final = final_sum;

endmodule
