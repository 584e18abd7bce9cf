module bank_xbar (
    input           clk,
    input           rst,
    input           scan_en,

    input  [2:0]    group_state0,
    input  [2:0]    group_state1,

    input           compute_group,
    input           compute_inplace,
    input  [3:0]    read_valid,
    input  [3:0]    read_zero,
    input  [11:0]   read_bank,
    input  [31:0]   read_word,
    input  [3:0]    write_valid,
    input  [11:0]   write_bank,
    input  [31:0]   write_word,
    input  [255:0]  write_data,
    output [255:0]  read_data,
    input           coef_read_valid,
    input  [10:0]   coef_read_index,
    output [63:0]   coef_read_data,
    input           twiddle_read_valid,
    input           twiddle_read_bank,
    input  [7:0]    twiddle_read_word,
    output [63:0]   twiddle_read_data,

    input           load_valid,
    input           load_group,
    input  [1:0]    load_target,
    input  [3:0]    load_log2n,
    input  [9:0]    load_index,
    input  [127:0]  load_data,

    input           unload_valid,
    input           unload_group,
    input  [3:0]    unload_log2n,
    input           unload_reversed,
    input  [9:0]    unload_index,
    output [127:0]  unload_data,

    output [15:0]   sample_ce,
    output [15:0]   sample_we,
    output [127:0]  sample_addr,
    output [1023:0] sample_wdata,
    input  [1023:0] sample_rdata,
    output [1:0]    twiddle_ce,
    output [1:0]    twiddle_we,
    output [15:0]   twiddle_addr,
    output [127:0]  twiddle_wdata,
    input  [127:0]  twiddle_rdata,
    output [3:0]    coef_ce,
    output [3:0]    coef_we,
    output [31:0]   coef_addr,
    output [511:0]  coef_wdata,
    input  [511:0]  coef_rdata
);

    localparam [2:0] STATE_LOADING = 3'd1;
    localparam [2:0] STATE_COMPUTING = 3'd3;
    localparam [2:0] STATE_UNLOADING = 3'd4;

    localparam [1:0] TARGET_SAMPLES = 2'd0;
    localparam [1:0] TARGET_TWIDDLE = 2'd1;
    localparam [1:0] TARGET_COEF = 2'd2;

    // write data sources of a sample bank: write ports 0 to 3, then the two halves of a load beat
    localparam [2:0] SOURCE_LOAD_LOW = 3'd4;

    // stream positions through the digit reversal and the bank map
    wire [10:0] load_low_position = {load_index, 1'b0};
    wire [10:0] load_high_position = {load_index, 1'b1};
    wire [10:0] unload_low_index = {unload_index, 1'b0};
    wire [10:0] unload_high_index = {unload_index, 1'b1};
    wire [10:0] unload_low_reversed;
    wire [10:0] unload_high_reversed;
    wire [10:0] unload_low_position = unload_reversed ? unload_low_reversed : unload_low_index;
    wire [10:0] unload_high_position = unload_reversed ? unload_high_reversed : unload_high_index;
    wire [2:0]  load_low_bank;
    wire [7:0]  load_low_word;
    wire [2:0]  load_high_bank;
    wire [7:0]  load_high_word;
    wire [2:0]  unload_low_map;
    wire [7:0]  unload_low_word;
    wire [2:0]  unload_high_map;
    wire [7:0]  unload_high_word;
    wire [2:0]  unload_low_sum;
    wire [2:0]  unload_high_sum;

    digit_rev #(.INVERSE(1)) u_unload_low_reverse (
        .log2n  (unload_log2n),
        .value  (unload_low_index),
        .result (unload_low_reversed)
    );

    digit_rev #(.INVERSE(1)) u_unload_high_reverse (
        .log2n  (unload_log2n),
        .value  (unload_high_index),
        .result (unload_high_reversed)
    );

    bank_map u_load_low_map (
        .log2n    (load_log2n),
        .position (load_low_position),
        .bank     (load_low_bank),
        .word     (load_low_word)
    );

    bank_map u_load_high_map (
        .log2n    (load_log2n),
        .position (load_high_position),
        .bank     (load_high_bank),
        .word     (load_high_word)
    );

    bank_map u_unload_low_map (
        .log2n    (unload_log2n),
        .position (unload_low_position),
        .bank     (unload_low_map),
        .word     (unload_low_word)
    );

    bank_map u_unload_high_map (
        .log2n    (unload_log2n),
        .position (unload_high_position),
        .bank     (unload_high_map),
        .word     (unload_high_word)
    );

    // A position and its digit-reversed index have the same digits, so the digit sum of the bank is
    // taken from the index in the even layout, in parallel with the reversal.
    wire [3:0] unload_sum_log2n = unload_reversed ? 4'd0 : unload_log2n;

    bank_map u_unload_low_sum (
        .log2n    (unload_sum_log2n),
        .position (unload_low_index),
        .bank     (unload_low_sum),
        .word     ()
    );

    bank_map u_unload_high_sum (
        .log2n    (unload_sum_log2n),
        .position (unload_high_index),
        .bank     (unload_high_sum),
        .word     ()
    );

    wire [2:0] unload_low_bank = {unload_low_map[2], unload_low_sum[1:0]};
    wire [2:0] unload_high_bank = {unload_high_map[2], unload_high_sum[1:0]};

    wire load_samples = load_valid && load_target == TARGET_SAMPLES;
    wire load_twiddle = load_valid && load_target == TARGET_TWIDDLE;
    wire load_coef = load_valid && load_target == TARGET_COEF;

    // load beat, written one edge after the interface registers take its address
    reg [127:0] load_beat;

    always @(posedge clk) begin
        load_beat <= load_data;
    end

    // engine write data, held at zero except in the cycle after its write request, so that the
    // element results do not toggle the write data of every bank
    reg  [3:0]   write_port_q;
    wire [255:0] write_data_used;

    always @(posedge clk) begin
        if (rst) begin
            write_port_q <= 4'd0;
        end else begin
            write_port_q <= write_valid;
        end
    end

    genvar w;

    generate
        for (w = 0; w < 4; w = w + 1) begin : g_write_port
            assign write_data_used[64 * w +: 64] = write_port_q[w] ? write_data[64 * w +: 64] : 64'd0;
        end
    endgenerate

    // sample bank interface registers, one clock gate per group
    wire [15:0] sample_hit;
    wire [15:0] sample_double;

    // the gates open for any request on the group, ahead of the bank decode
    wire       compute_request = read_valid != 4'd0 || write_valid != 4'd0;
    wire [1:0] group_clk;
    wire [1:0] group_enable;

    assign group_enable[0] = compute_request && !compute_group || load_samples && !load_group || unload_valid && !unload_group || sample_ce[7:0] != 8'd0;
    assign group_enable[1] = compute_request && compute_group || load_samples && load_group || unload_valid && unload_group || sample_ce[15:8] != 8'd0;

    genvar g;
    genvar b;
    genvar j;
    integer port;

    generate
        for (g = 0; g < 2; g = g + 1) begin : g_group_gate
            clock_gate u_group_gate (
                .clk         (clk),
                .enable      (group_enable[g] | rst),
                .test_enable (scan_en),
                .gated_clk   (group_clk[g])
            );
        end

        for (b = 0; b < 16; b = b + 1) begin : g_sample
            wire [3:0]  read_hit;
            wire [3:0]  write_hit;
            wire [31:0] read_words;
            wire [31:0] write_words;

            for (j = 0; j < 4; j = j + 1) begin : g_port
                assign read_hit[j] = read_valid[j] && !read_zero[j] && compute_group == b / 8 && read_bank[3 * j +: 3] == b % 8;
                assign write_hit[j] = write_valid[j] && compute_group == b / 8 && write_bank[3 * j +: 3] == b % 8;
                assign read_words[8 * j +: 8] = read_hit[j] ? read_word[8 * j +: 8] : 8'd0;
                assign write_words[8 * j +: 8] = write_hit[j] ? write_word[8 * j +: 8] : 8'd0;
            end

            wire load_low_hit = load_samples && load_group == b / 8 && load_low_bank == b % 8;
            wire load_high_hit = load_samples && load_group == b / 8 && load_high_bank == b % 8;
            wire unload_low_hit = unload_valid && unload_group == b / 8 && unload_low_bank == b % 8;
            wire unload_high_hit = unload_valid && unload_group == b / 8 && unload_high_bank == b % 8;
            wire [11:0] hits = {read_hit, write_hit, load_low_hit, load_high_hit, unload_low_hit, unload_high_hit};

            wire       write = write_hit != 4'd0 || load_low_hit || load_high_hit;
            wire [2:0] source = {load_low_hit | load_high_hit, write_hit[3] | write_hit[2] | load_high_hit, write_hit[3] | write_hit[1]};
            wire [7:0] word = read_words[7:0] | read_words[15:8] | read_words[23:16] | read_words[31:24]
                                    | write_words[7:0] | write_words[15:8] | write_words[23:16] | write_words[31:24]
                                    | (load_low_hit ? load_low_word : 8'd0) | (load_high_hit ? load_high_word : 8'd0)
                                    | (unload_low_hit ? unload_low_word : 8'd0) | (unload_high_hit ? unload_high_word : 8'd0);

            assign sample_hit[b] = hits != 12'd0;
            assign sample_double[b] = (hits & (hits - 12'd1)) != 12'd0;

            reg        ce_q;
            reg        we_q;
            reg [7:0]  addr_q;
            reg [2:0]  source_q;
            reg [63:0] data;

            always @(posedge group_clk[b / 8]) begin
                if (rst) begin
                    ce_q <= 1'b0;
                    we_q <= 1'b0;
                end else begin
                    ce_q <= sample_hit[b];
                    we_q <= write;
                end
                addr_q <= word;
                source_q <= source;
            end

            // the macro takes its write data only with we
            always @(*) begin
                case (source_q)
                    3'd0: data = write_data_used[63:0];
                    3'd1: data = write_data_used[127:64];
                    3'd2: data = write_data_used[191:128];
                    3'd3: data = write_data_used[255:192];
                    SOURCE_LOAD_LOW: data = load_beat[63:0];
                    default: data = load_beat[127:64];
                endcase
                if (!we_q) begin
                    data = 64'd0;
                end
            end

            assign sample_ce[b] = ce_q;
            assign sample_we[b] = we_q;
            assign sample_addr[8 * b +: 8] = addr_q;
            assign sample_wdata[64 * b +: 64] = data;
        end
    endgenerate

    // table bank requests
    wire [1:0] twiddle_compute = twiddle_read_valid ? (twiddle_read_bank ? 2'b10 : 2'b01) : 2'b00;
    wire [1:0] twiddle_load = load_twiddle ? 2'b11 : 2'b00;
    wire [3:0] coef_compute = coef_read_valid ? 4'b0001 << coef_read_index[10:9] : 4'b0000;
    wire [3:0] coef_load = load_coef ? 4'b0001 << load_index[9:8] : 4'b0000;

    reg  [1:0]  twiddle_ce_q;
    reg  [1:0]  twiddle_we_q;
    reg  [7:0]  twiddle_addr_q;
    reg  [3:0]  coef_ce_q;
    reg  [3:0]  coef_we_q;
    reg  [7:0]  coef_addr_q;

    wire table_clk;
    wire table_enable = twiddle_compute != 2'b00 || twiddle_load != 2'b00 || coef_compute != 4'b0000 || coef_load != 4'b0000 || twiddle_ce_q != 2'b00 || coef_ce_q != 4'b0000;

    clock_gate u_table_gate (
        .clk         (clk),
        .enable      (table_enable | rst),
        .test_enable (scan_en),
        .gated_clk   (table_clk)
    );

    always @(posedge table_clk) begin
        if (rst) begin
            twiddle_ce_q <= 2'b00;
            twiddle_we_q <= 2'b00;
            coef_ce_q <= 4'b0000;
            coef_we_q <= 4'b0000;
        end else begin
            twiddle_ce_q <= twiddle_compute | twiddle_load;
            twiddle_we_q <= twiddle_load;
            coef_ce_q <= coef_compute | coef_load;
            coef_we_q <= coef_load;
        end
        twiddle_addr_q <= load_twiddle ? load_index[7:0] : twiddle_read_word;
        coef_addr_q <= load_coef ? load_index[7:0] : coef_read_index[8:1];
    end

    assign twiddle_ce = twiddle_ce_q;
    assign twiddle_we = twiddle_we_q;
    assign twiddle_addr = {2{twiddle_addr_q}};
    assign twiddle_wdata = load_beat;
    assign coef_ce = coef_ce_q;
    assign coef_we = coef_we_q;
    assign coef_addr = {4{coef_addr_q}};
    assign coef_wdata = {4{load_beat}};

    // read returns: select registers follow each request to the cycle its bank drives rdata
    reg [3:0]  return_valid;
    reg [3:0]  return_zero;
    reg [11:0] return_bank;
    reg        return_group;
    reg [3:0]  data_valid;
    reg [3:0]  data_zero;
    reg [11:0] data_bank;
    reg        data_group;
    reg [5:0]  unload_return_bank;
    reg        unload_return_group;
    reg [5:0]  unload_data_bank;
    reg        unload_data_group;
    reg        twiddle_return_bank;
    reg        twiddle_data_bank;
    reg        coef_return;
    reg [2:0]  coef_return_select;
    reg        coef_data_valid;
    reg [2:0]  coef_data_select;

    always @(posedge clk) begin
        if (rst) begin
            return_valid <= 4'd0;
            data_valid <= 4'd0;
            coef_return <= 1'b0;
            coef_data_valid <= 1'b0;
        end else begin
            return_valid <= read_valid;
            data_valid <= return_valid;
            coef_return <= coef_read_valid;
            coef_data_valid <= coef_return;
        end
        return_zero <= read_zero;
        return_bank <= read_bank;
        return_group <= compute_group;
        data_zero <= return_zero;
        data_bank <= return_bank;
        data_group <= return_group;
        unload_return_bank <= {unload_high_bank, unload_low_bank};
        unload_return_group <= unload_group;
        unload_data_bank <= unload_return_bank;
        unload_data_group <= unload_return_group;
        twiddle_return_bank <= twiddle_read_bank;
        twiddle_data_bank <= twiddle_return_bank;
        coef_return_select <= {coef_read_index[10:9], coef_read_index[0]};
        coef_data_select <= coef_return_select;
    end

    // read data registers
    reg [127:0] unload_data_q;
    reg [63:0]  twiddle_data_q;
    reg [63:0]  coef_data_q;

    wire [511:0] compute_rdata = data_group ? sample_rdata[1023:512] : sample_rdata[511:0];
    wire [511:0] unload_rdata = unload_data_group ? sample_rdata[1023:512] : sample_rdata[511:0];
    wire [127:0] coef_word = coef_rdata[128 * coef_data_select[2:1] +: 128];

    generate
        for (b = 0; b < 4; b = b + 1) begin : g_read_port
            wire       read_clk;
            reg [63:0] read_data_q;

            clock_gate u_read_gate (
                .clk         (clk),
                .enable      (data_valid[b]),
                .test_enable (scan_en),
                .gated_clk   (read_clk)
            );

            always @(posedge read_clk) begin
                read_data_q <= data_zero[b] ? 64'd0 : compute_rdata[64 * data_bank[3 * b +: 3] +: 64];
            end

            assign read_data[64 * b +: 64] = read_data_q;
        end
    endgenerate

    // stream_out and the twiddle unit take their data in the one cycle it is valid, so only the
    // coefficient and compute ports hold theirs until the next read
    always @(posedge clk) begin
        unload_data_q <= {unload_rdata[64 * unload_data_bank[5:3] +: 64], unload_rdata[64 * unload_data_bank[2:0] +: 64]};
        twiddle_data_q <= twiddle_data_bank ? twiddle_rdata[127:64] : twiddle_rdata[63:0];
        if (coef_data_valid) begin
            coef_data_q <= coef_data_select[0] ? coef_word[127:64] : coef_word[63:0];
        end
    end

    assign unload_data = unload_data_q;
    assign twiddle_read_data = twiddle_data_q;
    assign coef_read_data = coef_data_q;

    // ownership and access checks
    wire [2:0] compute_state = compute_group ? group_state1 : group_state0;
    wire [2:0] load_state = load_group ? group_state1 : group_state0;
    wire [2:0] unload_state = unload_group ? group_state1 : group_state0;

    always @(posedge clk) begin
        if (!rst) begin
            assert (sample_double == 16'd0) else $error("bank_xbar: two accesses to one sample bank in one cycle (%b)", sample_double);
            assert ((twiddle_compute & twiddle_load) == 2'b00) else $error("bank_xbar: twiddle bank read by the engine and written by a table load in one cycle");
            assert ((coef_compute & coef_load) == 4'b0000) else $error("bank_xbar: coefficient bank read by the engine and written by a table load in one cycle");
            assert (read_valid == 4'd0 && write_valid == 4'd0 || compute_state == STATE_COMPUTING) else $error("bank_xbar: engine access to group %0d in state %0d", compute_group, compute_state);
            assert (!load_samples || load_state == STATE_LOADING) else $error("bank_xbar: load into group %0d in state %0d", load_group, load_state);
            assert (!unload_valid || unload_state == STATE_UNLOADING) else $error("bank_xbar: unload from group %0d in state %0d", unload_group, unload_state);
        end
    end

    // Read-to-write loop of the in-place stages: the reads of the last LOOP_LIMIT cycles wait for the
    // writes of their addresses. This logic feeds only assertions, so synthesis removes it.
    localparam LOOP_LIMIT = 20;
    localparam ENTRIES = 4 * LOOP_LIMIT;

    reg  [ENTRIES-1:0]      pending;
    reg  [12*ENTRIES-1:0]   pending_address;
    reg  [ENTRIES-1:0]      written;
    reg  [3:0]              write_found;
    reg  [3:0]              read_repeated;
    wire [3:0]              inplace_read = compute_inplace ? read_valid & ~read_zero : 4'd0;
    wire [3:0]              inplace_write = compute_inplace ? write_valid : 4'd0;
    wire [47:0]             read_address;
    wire [47:0]             write_address;
    integer                 entry;

    generate
        for (j = 0; j < 4; j = j + 1) begin : g_loop_address
            assign read_address[12 * j +: 12] = {compute_group, read_bank[3 * j +: 3], read_word[8 * j +: 8]};
            assign write_address[12 * j +: 12] = {compute_group, write_bank[3 * j +: 3], write_word[8 * j +: 8]};
        end
    endgenerate

    always @(*) begin
        written = {ENTRIES{1'b0}};
        write_found = 4'd0;
        read_repeated = 4'd0;
        for (port = 0; port < 4; port = port + 1) begin
            for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
                if (pending[entry] && pending_address[12 * entry +: 12] == write_address[12 * port +: 12] && inplace_write[port]) begin
                    written[entry] = 1'b1;
                    write_found[port] = 1'b1;
                end
                if (pending[entry] && pending_address[12 * entry +: 12] == read_address[12 * port +: 12] && inplace_read[port]) begin
                    read_repeated[port] = 1'b1;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            pending <= {ENTRIES{1'b0}};
        end else begin
            pending <= {pending[ENTRIES-5:0] & ~written[ENTRIES-5:0], inplace_read};
        end
        pending_address <= {pending_address[12*ENTRIES-49:0], read_address};
    end

    always @(posedge clk) begin
        if (!rst) begin
            assert ((inplace_write & ~write_found) == 4'd0) else $error("bank_xbar: in-place write (ports %b) more than %0d cycles after the read of its address, or without one", inplace_write & ~write_found, LOOP_LIMIT);
            assert ((pending[ENTRIES-1:ENTRIES-4] & ~written[ENTRIES-1:ENTRIES-4]) == 4'd0) else $error("bank_xbar: an address read %0d cycles ago has not been written back", LOOP_LIMIT);
            assert (read_repeated == 4'd0) else $error("bank_xbar: in-place read of an address that waits for its write");
        end
    end

endmodule
