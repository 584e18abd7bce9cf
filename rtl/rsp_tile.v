module rsp_tile #(
    parameter NUM_ELEMENTS = 4
) (
    input          clk,
    input          lite_clk,
    input          rst_n,
    input          lite_rst_n,
    input          scan_en,
    input  [15:0]  scan_in,
    output [15:0]  scan_out,

    input  [127:0] s_axis_tdata,
    input          s_axis_tvalid,
    output         s_axis_tready,
    input          s_axis_tlast,

    output [127:0] m_axis_tdata,
    output         m_axis_tvalid,
    input          m_axis_tready,
    output         m_axis_tlast,

    input  [11:0]  s_axil_awaddr,
    input          s_axil_awvalid,
    output         s_axil_awready,
    input  [31:0]  s_axil_wdata,
    input  [3:0]   s_axil_wstrb,
    input          s_axil_wvalid,
    output         s_axil_wready,
    output [1:0]   s_axil_bresp,
    output         s_axil_bvalid,
    input          s_axil_bready,
    input  [11:0]  s_axil_araddr,
    input          s_axil_arvalid,
    output         s_axil_arready,
    output [31:0]  s_axil_rdata,
    output [1:0]   s_axil_rresp,
    output         s_axil_rvalid,
    input          s_axil_rready,

    output         irq
);

    // scan chains are stitched in layout
    assign scan_out = 16'd0;

    // resets
    wire core_reset_sync_n;
    wire lite_rst_n_sync;
    wire lite_rst = ~lite_rst_n_sync;

    sync_2ff u_sync_rst (
        .clk (clk),
        .d   (rst_n),
        .q   (core_reset_sync_n)
    );

    // the core acts on its reset two cycles after the lite side sees it, so the readies are closed first
    wire core_reset_request = ~core_reset_sync_n;
    reg  core_reset_delay_q;
    reg  core_rst_q;

    always @(posedge clk) begin
        core_reset_delay_q <= core_reset_request;
        core_rst_q <= core_reset_delay_q;
    end

    wire core_rst = core_rst_q;
    wire core_reset_early = core_reset_request | core_reset_delay_q;

    sync_2ff u_sync_lite_rst (
        .clk (lite_clk),
        .d   (lite_rst_n),
        .q   (lite_rst_n_sync)
    );

    // register access
    wire        lite_req;
    wire        lite_write;
    wire [9:0]  lite_addr;
    wire [31:0] lite_wdata;
    wire [3:0]  lite_wstrb;
    wire        core_ack;
    wire        core_error;
    wire [31:0] core_rdata;

    lite_slave u_lite_slave (
        .lite_clk       (lite_clk),
        .lite_rst       (lite_rst),
        .core_reset_early (core_reset_early),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .lite_req       (lite_req),
        .lite_write     (lite_write),
        .lite_addr      (lite_addr),
        .lite_wdata     (lite_wdata),
        .lite_wstrb     (lite_wstrb),
        .core_ack       (core_ack),
        .core_error     (core_error),
        .core_rdata     (core_rdata)
    );

    // registers and descriptor queue
    wire        push_valid;
    wire [3:0]  push_kernel;
    wire [3:0]  push_log2n;
    wire        push_irq;
    wire [11:0] push_taps;
    wire [15:0] push_tag;
    wire [3:0]  queue_count;
    wire [2:0]  group_state0;
    wire [2:0]  group_state1;
    wire        tile_busy;
    wire [1:0]  completion_count;
    wire [15:0] completion_tag;
    wire        completion_irq;
    wire        tlast_error;

    ctrl_regs #(
        .NUM_ELEMENTS (NUM_ELEMENTS)
    ) u_ctrl_regs (
        .clk              (clk),
        .core_rst         (core_rst),
        .lite_rst         (lite_rst),
        .lite_req         (lite_req),
        .lite_write       (lite_write),
        .lite_addr        (lite_addr),
        .lite_wdata       (lite_wdata),
        .lite_wstrb       (lite_wstrb),
        .core_ack         (core_ack),
        .core_error       (core_error),
        .core_rdata       (core_rdata),
        .push_valid       (push_valid),
        .push_kernel      (push_kernel),
        .push_log2n       (push_log2n),
        .push_irq         (push_irq),
        .push_taps        (push_taps),
        .push_tag         (push_tag),
        .queue_count      (queue_count),
        .group_state0     (group_state0),
        .group_state1     (group_state1),
        .tile_busy        (tile_busy),
        .completion_count (completion_count),
        .completion_tag   (completion_tag),
        .completion_irq   (completion_irq),
        .tlast_error      (tlast_error),
        .irq              (irq)
    );

    wire        load_start;
    wire [1:0]  load_target;
    wire        load_group;
    wire [3:0]  load_log2n;
    wire        load_finish;
    wire        kernel_start;
    wire [3:0]  kernel_code;
    wire [3:0]  kernel_log2n;
    wire [11:0] kernel_taps;
    wire        kernel_group;
    wire        kernel_done;
    wire        twiddle_released;
    wire        coef_released;
    wire        unload_start;
    wire        unload_group;
    wire [3:0]  unload_log2n;
    wire        unload_reversed;
    wire        unload_finish;

    sequencer u_sequencer (
        .clk              (clk),
        .core_rst         (core_rst),
        .scan_en          (scan_en),
        .push_valid       (push_valid),
        .push_kernel      (push_kernel),
        .push_log2n       (push_log2n),
        .push_irq         (push_irq),
        .push_taps        (push_taps),
        .push_tag         (push_tag),
        .queue_count      (queue_count),
        .group_state0     (group_state0),
        .group_state1     (group_state1),
        .tile_busy        (tile_busy),
        .completion_count (completion_count),
        .completion_tag   (completion_tag),
        .completion_irq   (completion_irq),
        .load_start       (load_start),
        .load_target      (load_target),
        .load_group       (load_group),
        .load_log2n       (load_log2n),
        .load_finish      (load_finish),
        .kernel_start     (kernel_start),
        .kernel_code      (kernel_code),
        .kernel_log2n     (kernel_log2n),
        .kernel_taps      (kernel_taps),
        .kernel_group     (kernel_group),
        .kernel_done      (kernel_done),
        .twiddle_released (twiddle_released),
        .coef_released    (coef_released),
        .unload_start     (unload_start),
        .unload_group     (unload_group),
        .unload_log2n     (unload_log2n),
        .unload_reversed  (unload_reversed),
        .unload_finish    (unload_finish)
    );

    // streams
    wire         load_valid;
    wire [9:0]   load_index;
    wire [127:0] load_data;
    wire         unload_valid;
    wire [9:0]   unload_index;
    wire [127:0] unload_data;

    stream_in u_stream_in (
        .clk           (clk),
        .core_rst      (core_rst),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .s_axis_tlast  (s_axis_tlast),
        .load_start    (load_start),
        .load_target   (load_target),
        .load_log2n    (load_log2n),
        .load_finish   (load_finish),
        .tlast_error   (tlast_error),
        .load_valid    (load_valid),
        .load_index    (load_index),
        .load_data     (load_data)
    );

    stream_out u_stream_out (
        .clk           (clk),
        .core_rst      (core_rst),
        .scan_en       (scan_en),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tlast  (m_axis_tlast),
        .unload_start  (unload_start),
        .unload_log2n  (unload_log2n),
        .unload_finish (unload_finish),
        .unload_valid  (unload_valid),
        .unload_index  (unload_index),
        .unload_data   (unload_data)
    );

    // engine
    wire         compute_group;
    wire         compute_inplace;
    wire [3:0]   read_valid;
    wire [3:0]   read_zero;
    wire [11:0]  read_bank;
    wire [31:0]  read_word;
    wire [3:0]   write_valid;
    wire [11:0]  write_bank;
    wire [31:0]  write_word;
    wire         coef_read_valid;
    wire [10:0]  coef_read_index;
    wire         twiddle_valid;
    wire [10:0]  twiddle_exponent;
    wire [1:0]   twiddle_select;
    wire         twiddle_inverse;
    wire         element_enable;
    wire [2:0]   element_mode;
    wire [2:0]   element_slot;
    wire         element_first;
    wire         element_final;
    wire [255:0] read_data;
    wire [63:0]  coef_read_data;
    wire [191:0] twiddle_data;
    wire [255:0] write_data;
    wire         twiddle_read_valid;
    wire         twiddle_read_bank;
    wire [7:0]   twiddle_read_word;
    wire [63:0]  twiddle_read_data;

    addr_gen u_addr_gen (
        .clk              (clk),
        .rst              (core_rst),
        .kernel_start     (kernel_start),
        .kernel_code      (kernel_code),
        .kernel_log2n     (kernel_log2n),
        .kernel_taps      (kernel_taps),
        .kernel_group     (kernel_group),
        .kernel_busy      (),
        .kernel_done      (kernel_done),
        .twiddle_released (twiddle_released),
        .coef_released    (coef_released),
        .compute_group    (compute_group),
        .compute_inplace  (compute_inplace),
        .read_valid       (read_valid),
        .read_zero        (read_zero),
        .read_bank        (read_bank),
        .read_word        (read_word),
        .write_valid      (write_valid),
        .write_bank       (write_bank),
        .write_word       (write_word),
        .coef_read_valid  (coef_read_valid),
        .coef_read_index  (coef_read_index),
        .twiddle_valid    (twiddle_valid),
        .twiddle_exponent (twiddle_exponent),
        .twiddle_select   (twiddle_select),
        .twiddle_inverse  (twiddle_inverse),
        .element_enable   (element_enable),
        .element_mode     (element_mode),
        .element_slot     (element_slot),
        .element_first    (element_first),
        .element_final    (element_final)
    );

    element_array #(
        .NUM_ELEMENTS (NUM_ELEMENTS)
    ) u_element_array (
        .clk             (clk),
        .scan_en         (scan_en),
        .element_enable  (element_enable),
        .element_mode    (element_mode),
        .element_slot    (element_slot),
        .element_first   (element_first),
        .element_final   (element_final),
        .read_data       (read_data),
        .coef_read_data  (coef_read_data),
        .twiddle_data    (twiddle_data),
        .write_data      (write_data)
    );

    twiddle_unit u_twiddle_unit (
        .clk                (clk),
        .twiddle_valid      (twiddle_valid),
        .twiddle_exponent   (twiddle_exponent),
        .twiddle_select     (twiddle_select),
        .twiddle_inverse    (twiddle_inverse),
        .twiddle_read_valid (twiddle_read_valid),
        .twiddle_read_bank  (twiddle_read_bank),
        .twiddle_read_word  (twiddle_read_word),
        .twiddle_read_data  (twiddle_read_data),
        .twiddle_data       (twiddle_data)
    );

    // memories
    wire [15:0]   sample_ce;
    wire [15:0]   sample_we;
    wire [127:0]  sample_addr;
    wire [1023:0] sample_wdata;
    wire [1023:0] sample_rdata;
    wire [1:0]    twiddle_ce;
    wire [1:0]    twiddle_we;
    wire [15:0]   twiddle_addr;
    wire [127:0]  twiddle_wdata;
    wire [127:0]  twiddle_rdata;
    wire [3:0]    coef_ce;
    wire [3:0]    coef_we;
    wire [31:0]   coef_addr;
    wire [511:0]  coef_wdata;
    wire [511:0]  coef_rdata;

    bank_xbar u_bank_xbar (
        .clk                (clk),
        .rst                (core_rst),
        .scan_en            (scan_en),
        .group_state0       (group_state0),
        .group_state1       (group_state1),
        .compute_group      (compute_group),
        .compute_inplace    (compute_inplace),
        .read_valid         (read_valid),
        .read_zero          (read_zero),
        .read_bank          (read_bank),
        .read_word          (read_word),
        .write_valid        (write_valid),
        .write_bank         (write_bank),
        .write_word         (write_word),
        .coef_read_valid    (coef_read_valid),
        .coef_read_index    (coef_read_index),
        .write_data         (write_data),
        .read_data          (read_data),
        .coef_read_data     (coef_read_data),
        .twiddle_read_valid (twiddle_read_valid),
        .twiddle_read_bank  (twiddle_read_bank),
        .twiddle_read_word  (twiddle_read_word),
        .twiddle_read_data  (twiddle_read_data),
        .load_valid         (load_valid),
        .load_group         (load_group),
        .load_target        (load_target),
        .load_log2n         (load_log2n),
        .load_index         (load_index),
        .load_data          (load_data),
        .unload_valid       (unload_valid),
        .unload_group       (unload_group),
        .unload_log2n       (unload_log2n),
        .unload_reversed    (unload_reversed),
        .unload_index       (unload_index),
        .unload_data        (unload_data),
        .sample_ce          (sample_ce),
        .sample_we          (sample_we),
        .sample_addr        (sample_addr),
        .sample_wdata       (sample_wdata),
        .sample_rdata       (sample_rdata),
        .twiddle_ce         (twiddle_ce),
        .twiddle_we         (twiddle_we),
        .twiddle_addr       (twiddle_addr),
        .twiddle_wdata      (twiddle_wdata),
        .twiddle_rdata      (twiddle_rdata),
        .coef_ce            (coef_ce),
        .coef_we            (coef_we),
        .coef_addr          (coef_addr),
        .coef_wdata         (coef_wdata),
        .coef_rdata         (coef_rdata)
    );

    genvar group;
    genvar bank;
    genvar table_bank;

    generate
        for (group = 0; group < 2; group = group + 1) begin : g_group
            for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
                localparam INDEX = 8 * group + bank;

                sram_256x64 u_sample_bank (
                    .clk     (clk),
                    .scan_en (scan_en),
                    .ce      (sample_ce[INDEX]),
                    .we      (sample_we[INDEX]),
                    .addr    (sample_addr[8*INDEX +: 8]),
                    .wdata   (sample_wdata[64*INDEX +: 64]),
                    .rdata   (sample_rdata[64*INDEX +: 64])
                );
            end
        end

        for (table_bank = 0; table_bank < 2; table_bank = table_bank + 1) begin : g_twiddle
            sram_256x64 u_twiddle_bank (
                .clk     (clk),
                .scan_en (scan_en),
                .ce      (twiddle_ce[table_bank]),
                .we      (twiddle_we[table_bank]),
                .addr    (twiddle_addr[8*table_bank +: 8]),
                .wdata   (twiddle_wdata[64*table_bank +: 64]),
                .rdata   (twiddle_rdata[64*table_bank +: 64])
            );
        end

        for (table_bank = 0; table_bank < 4; table_bank = table_bank + 1) begin : g_coef
            sram_256x128 u_coef_bank (
                .clk     (clk),
                .scan_en (scan_en),
                .ce      (coef_ce[table_bank]),
                .we      (coef_we[table_bank]),
                .addr    (coef_addr[8*table_bank +: 8]),
                .wdata   (coef_wdata[128*table_bank +: 128]),
                .rdata   (coef_rdata[128*table_bank +: 128])
            );
        end
    endgenerate

endmodule
