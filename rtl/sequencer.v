module sequencer (
    input         clk,
    input         core_rst,
    input         scan_en,

    input         push_valid,
    input  [3:0]  push_kernel,
    input  [3:0]  push_log2n,
    input         push_irq,
    input  [11:0] push_taps,
    input  [15:0] push_tag,
    output [3:0]  queue_count,

    output [2:0]  group_state0,
    output [2:0]  group_state1,
    output        tile_busy,
    output [1:0]  completion_count,
    output [15:0] completion_tag,
    output        completion_irq,

    output        load_start,
    output [1:0]  load_target,
    output        load_group,
    output [3:0]  load_log2n,
    input         load_finish,

    output        kernel_start,
    output [3:0]  kernel_code,
    output [3:0]  kernel_log2n,
    output [11:0] kernel_taps,
    output        kernel_group,
    input         kernel_done,
    input         twiddle_released,
    input         coef_released,

    output        unload_start,
    output        unload_group,
    output [3:0]  unload_log2n,
    output        unload_reversed,
    input         unload_finish
);

    localparam [2:0] FREE = 3'd0;
    localparam [2:0] LOADING = 3'd1;
    localparam [2:0] LOADED = 3'd2;
    localparam [2:0] COMPUTING = 3'd3;
    localparam [2:0] UNLOADING = 3'd4;

    localparam [1:0] TARGET_SAMPLES = 2'd0;
    localparam [1:0] TARGET_TWIDDLE = 2'd1;
    localparam [1:0] TARGET_COEF = 2'd2;

    localparam WIDTH = 37;

    // descriptor queue, each entry on its own gated clock
    reg  [2:0]         write_pointer_q;
    reg  [2:0]         read_pointer_q;
    reg  [3:0]         count_q;
    wire [8*WIDTH-1:0] entries;
    wire [WIDTH-1:0]   push_entry = {push_tag, push_taps, push_irq, push_log2n, push_kernel};

    genvar i;

    generate
        for (i = 0; i < 8; i = i + 1) begin : g_entry
            wire             entry_clk;
            reg  [WIDTH-1:0] entry_q;

            clock_gate u_entry_clock_gate (
                .clk         (clk),
                .enable      (push_valid & (write_pointer_q == i)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry_q <= push_entry;
            end

            assign entries[i*WIDTH +: WIDTH] = entry_q;
        end
    endgenerate

    reg  loader_full_q;
    wire pop = ~loader_full_q & (count_q != 4'd0);

    always @(posedge clk) begin
        if (core_rst) begin
            write_pointer_q <= 3'd0;
            read_pointer_q <= 3'd0;
            count_q <= 4'd0;
        end else begin
            if (push_valid) begin
                write_pointer_q <= write_pointer_q + 3'd1;
            end
            if (pop) begin
                read_pointer_q <= read_pointer_q + 3'd1;
            end
            count_q <= count_q + {3'd0, push_valid} - {3'd0, pop};
        end
    end

    assign queue_count = count_q;

    // loader, holding the head until its destination is free
    reg [3:0]  loader_kernel_q;
    reg [3:0]  loader_log2n_q;
    reg        loader_irq_q;
    reg [11:0] loader_taps_q;
    reg [15:0] loader_tag_q;
    reg        loader_active_q;
    reg        load_start_q;
    reg [1:0]  load_target_q;
    reg        load_group_q;
    reg        next_group_q;

    reg [2:0]  state_q [0:1];
    reg [3:0]  group_kernel_q [0:1];
    reg [3:0]  group_log2n_q [0:1];
    reg [11:0] group_taps_q [0:1];
    reg [15:0] group_tag_q [0:1];
    reg        group_irq_q [0:1];
    reg        twiddle_pending_q [0:1];
    reg        coef_pending_q [0:1];

    wire [WIDTH-1:0] head = entries[read_pointer_q*WIDTH +: WIDTH];
    wire             loader_table = loader_kernel_q[3];
    wire [1:0]       loader_target = ~loader_table ? TARGET_SAMPLES : (loader_kernel_q[0] ? TARGET_COEF : TARGET_TWIDDLE);
    wire             twiddle_in_use = twiddle_pending_q[0] | twiddle_pending_q[1];
    wire             coef_in_use = coef_pending_q[0] | coef_pending_q[1];
    wire             destination_free = loader_table ? (loader_kernel_q[0] ? ~coef_in_use : ~twiddle_in_use) : (state_q[next_group_q] == FREE);
    wire             start = loader_full_q & ~loader_active_q & destination_free;
    wire             start_compute = start & ~loader_table;
    wire             table_finish = load_finish & (load_target_q != TARGET_SAMPLES);
    wire             sample_finish = load_finish & (load_target_q == TARGET_SAMPLES);
    wire             reads_twiddle = (loader_kernel_q == 4'd0) | (loader_kernel_q == 4'd1) | (loader_kernel_q == 4'd5);
    wire             reads_coef = (loader_kernel_q >= 4'd2) & (loader_kernel_q <= 4'd5);

    always @(posedge clk) begin
        if (pop) begin
            loader_kernel_q <= head[3:0];
            loader_log2n_q <= head[7:4];
            loader_irq_q <= head[8];
            loader_taps_q <= head[20:9];
            loader_tag_q <= head[36:21];
        end
    end

    always @(posedge clk) begin
        if (core_rst) begin
            loader_full_q <= 1'b0;
            loader_active_q <= 1'b0;
            load_start_q <= 1'b0;
            load_target_q <= TARGET_SAMPLES;
            load_group_q <= 1'b0;
            next_group_q <= 1'b0;
        end else begin
            if (pop) begin
                loader_full_q <= 1'b1;
            end else if (load_finish) begin
                loader_full_q <= 1'b0;
            end
            if (start) begin
                loader_active_q <= 1'b1;
            end else if (load_finish) begin
                loader_active_q <= 1'b0;
            end
            load_start_q <= start;
            if (start) begin
                load_target_q <= loader_target;
                load_group_q <= next_group_q;
            end
            if (start_compute) begin
                next_group_q <= ~next_group_q;
            end
        end
    end

    assign load_start = load_start_q;
    assign load_target = load_target_q;
    assign load_group = load_group_q;
    assign load_log2n = loader_log2n_q;

    // engine
    reg        compute_group_q;
    reg        engine_running_q;
    reg        kernel_start_q;
    reg        kernel_group_q;
    reg [3:0]  kernel_code_q;
    reg [3:0]  kernel_log2n_q;
    reg [11:0] kernel_taps_q;

    wire launch = ~engine_running_q & (state_q[compute_group_q] == LOADED);

    always @(posedge clk) begin
        if (core_rst) begin
            compute_group_q <= 1'b0;
            engine_running_q <= 1'b0;
            kernel_start_q <= 1'b0;
            kernel_group_q <= 1'b0;
        end else begin
            if (launch) begin
                compute_group_q <= ~compute_group_q;
                engine_running_q <= 1'b1;
                kernel_group_q <= compute_group_q;
            end else if (kernel_done) begin
                engine_running_q <= 1'b0;
            end
            kernel_start_q <= launch;
        end
    end

    always @(posedge clk) begin
        if (launch) begin
            kernel_code_q <= group_kernel_q[compute_group_q];
            kernel_log2n_q <= group_log2n_q[compute_group_q];
            kernel_taps_q <= group_taps_q[compute_group_q];
        end
    end

    assign kernel_start = kernel_start_q;
    assign kernel_group = kernel_group_q;
    assign kernel_code = kernel_code_q;
    assign kernel_log2n = kernel_log2n_q;
    assign kernel_taps = kernel_taps_q;

    // unload, in descriptor order
    reg       unload_pointer_q;
    reg       unloading_q;
    reg       unload_start_q;
    reg [3:0] unload_log2n_q;
    reg       unload_reversed_q;

    wire begin_unload = ~unloading_q & (state_q[unload_pointer_q] == UNLOADING);

    always @(posedge clk) begin
        if (core_rst) begin
            unload_pointer_q <= 1'b0;
            unloading_q <= 1'b0;
            unload_start_q <= 1'b0;
        end else begin
            if (begin_unload) begin
                unloading_q <= 1'b1;
            end else if (unload_finish) begin
                unloading_q <= 1'b0;
                unload_pointer_q <= ~unload_pointer_q;
            end
            unload_start_q <= begin_unload;
        end
    end

    always @(posedge clk) begin
        if (begin_unload) begin
            unload_log2n_q <= group_log2n_q[unload_pointer_q];
            unload_reversed_q <= group_kernel_q[unload_pointer_q][3:1] == 3'd0;
        end
    end

    assign unload_start = unload_start_q;
    assign unload_group = unload_pointer_q;
    assign unload_log2n = unload_log2n_q;
    assign unload_reversed = unload_reversed_q;

    // group states
    wire [1:0] load_event = {start_compute & next_group_q, start_compute & ~next_group_q};
    wire [1:0] loaded_event = {sample_finish & load_group_q, sample_finish & ~load_group_q};
    wire [1:0] launch_event = {launch & compute_group_q, launch & ~compute_group_q};
    wire [1:0] running = {kernel_group_q, ~kernel_group_q};
    wire [1:0] done_event = {2{kernel_done}} & running;
    wire [1:0] sent_event = {unload_finish & unload_pointer_q, unload_finish & ~unload_pointer_q};
    wire [1:0] twiddle_release_event = {2{twiddle_released}} & running;
    wire [1:0] coef_release_event = {2{coef_released}} & running;
    integer    g;

    always @(posedge clk) begin
        for (g = 0; g < 2; g = g + 1) begin
            if (core_rst) begin
                state_q[g] <= FREE;
                twiddle_pending_q[g] <= 1'b0;
                coef_pending_q[g] <= 1'b0;
            end else begin
                if (load_event[g]) begin
                    state_q[g] <= LOADING;
                end
                if (loaded_event[g]) begin
                    state_q[g] <= LOADED;
                end
                if (launch_event[g]) begin
                    state_q[g] <= COMPUTING;
                end
                if (done_event[g]) begin
                    state_q[g] <= UNLOADING;
                end
                if (sent_event[g]) begin
                    state_q[g] <= FREE;
                end
                if (load_event[g]) begin
                    twiddle_pending_q[g] <= reads_twiddle;
                end else if (twiddle_release_event[g]) begin
                    twiddle_pending_q[g] <= 1'b0;
                end
                if (load_event[g]) begin
                    coef_pending_q[g] <= reads_coef;
                end else if (coef_release_event[g]) begin
                    coef_pending_q[g] <= 1'b0;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (start_compute) begin
            group_kernel_q[next_group_q] <= loader_kernel_q;
            group_log2n_q[next_group_q] <= loader_log2n_q;
            group_taps_q[next_group_q] <= loader_taps_q;
            group_tag_q[next_group_q] <= loader_tag_q;
            group_irq_q[next_group_q] <= loader_irq_q;
        end
    end

    assign group_state0 = state_q[0];
    assign group_state1 = state_q[1];
    assign tile_busy = (count_q != 4'd0) | loader_full_q | (state_q[0] != FREE) | (state_q[1] != FREE);

    // completions
    // a table load that finishes together with an unload is the later descriptor, so its tag is the last one
    reg [1:0]  completion_count_q;
    reg [15:0] completion_tag_q;
    reg        completion_irq_q;

    wire sent_irq = group_irq_q[unload_pointer_q];

    always @(posedge clk) begin
        if (core_rst) begin
            completion_count_q <= 2'd0;
            completion_irq_q <= 1'b0;
        end else begin
            completion_count_q <= {1'b0, table_finish} + {1'b0, unload_finish};
            completion_irq_q <= (table_finish & loader_irq_q) | (unload_finish & sent_irq);
        end
    end

    always @(posedge clk) begin
        if (table_finish) begin
            completion_tag_q <= loader_tag_q;
        end else if (unload_finish) begin
            completion_tag_q <= group_tag_q[unload_pointer_q];
        end
    end

    assign completion_count = completion_count_q;
    assign completion_tag = completion_tag_q;
    assign completion_irq = completion_irq_q;

endmodule
