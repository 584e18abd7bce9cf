`timescale 1ns/1ps

module rsp_tile_tb;

  localparam int MaxBeats = 8192;
  localparam int MaxDescriptors = 64;
  localparam int MaxPlan = 64;
  localparam int LiteTimeout = 400;
  localparam int Never = -1;

  // register map
  localparam logic [11:0] AddrId = 12'h000;
  localparam logic [11:0] AddrCapability = 12'h004;
  localparam logic [11:0] AddrStatus = 12'h008;
  localparam logic [11:0] AddrIrqStatus = 12'h00C;
  localparam logic [11:0] AddrIrqEnable = 12'h010;
  localparam logic [11:0] AddrDoneCount = 12'h014;
  localparam logic [11:0] AddrLastTag = 12'h018;
  localparam logic [11:0] AddrDescWord0 = 12'h020;
  localparam logic [11:0] AddrDescWord1 = 12'h024;
  localparam logic [11:0] AddrDescPush = 12'h028;

  localparam logic [31:0] IdValue = 32'h5253_5054;
  localparam logic [1:0] Okay = 2'b00;
  localparam logic [1:0] Slverr = 2'b10;

  localparam logic [31:0] IrqDone = 32'h1;
  localparam logic [31:0] IrqOverflow = 32'h2;
  localparam logic [31:0] IrqTlast = 32'h4;
  localparam logic [31:0] IrqDescError = 32'h8;

  localparam int StateFree = 0;
  localparam int StateLoading = 1;
  localparam int StateLoaded = 2;
  localparam int StateComputing = 3;
  localparam int StateUnloading = 4;

  localparam int TargetWriteEnable = 0;
  localparam int TargetWritePush = 1;
  localparam int TargetRead = 2;
  localparam int TargetStreamIn = 3;
  localparam int TargetStreamOut = 4;
  localparam int TargetAddressOnly = 5;
  localparam int TargetDataOnly = 6;
  localparam int TargetHalfWrite = 7;
  localparam int TargetQueuedWrite = 8;
  localparam int TargetCompute = 9;

  // run options
  string test_name = "";
  int unsigned seed = 1;
  int lite_phase = 0;
  real period_ns = 1.176;
  bit failed = 1'b0;
  longint watchdog_limit = 200000;

  // clocks and resets
  logic clk = 1'b0;
  logic lite_clk = 1'b0;
  logic rst_n = 1'b0;
  logic lite_rst_n = 1'b0;
  longint cycle = 0;

  // ports
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  logic s_axis_tlast = 1'b0;
  wire [127:0] m_axis_tdata;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  wire m_axis_tlast;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  wire irq;

  rsp_tile dut (
    .clk(clk),
    .lite_clk(lite_clk),
    .rst_n(rst_n),
    .lite_rst_n(lite_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .irq(irq)
  );

  // failure and randomness

  string failure = "";

  // the first failure is reported by one process, which ends the run in the same time step
  function automatic void fail(input string reason);
    if (!failed) failure = reason;
    failed = 1'b1;
  endfunction

  initial begin
    wait (failed);
    $display("BENCH FAIL %s", failure);
    $error("%s (test %s, cycle %0d)", failure, test_name, cycle);
    $finish;
  end

  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return percent > 0 && (random_next() % 100) < percent;
  endfunction

  // clock generation
  // lite_clk toggles on clk rising edges so that both clocks switch in the same process and time step
  task automatic run_clocks();
    int unsigned edges;
    edges = 0;
    forever begin
      #(period_ns / 2.0);
      edges++;
      cycle = cycle + 1;
      clk = 1'b1;
      lite_clk = (edges % 2) == lite_phase;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  endtask

  bit clocks_running = 1'b0;

  initial begin
    wait (clocks_running);
    run_clocks();
  end

  // tasks sample at a clock edge and drive a quarter period later, away from every edge of both clocks
  task automatic settle();
    #(period_ns / 4.0);
  endtask

  task automatic next_clk();
    @(posedge clk);
    settle();
  endtask

  task automatic next_lite();
    @(posedge lite_clk);
    settle();
  endtask

  always @(posedge clk) begin
    if (cycle > watchdog_limit) fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
  end

  // reset synchronizer models
  // these mirror the two-flop synchronizers, so a port that must be quiet in reset is judged at exactly the edges where the tile is in reset
  logic core_sync_first = 1'b0;
  logic core_sync_second = 1'b0;
  logic lite_sync_first = 1'b0;
  logic lite_sync_second = 1'b0;

  always @(posedge clk) begin
    core_sync_first <= rst_n;
    core_sync_second <= core_sync_first;
  end

  always @(posedge lite_clk) begin
    lite_sync_first <= lite_rst_n;
    lite_sync_second <= lite_sync_first;
  end

  // the core reset is the synchronized request delayed by two more clk registers
  logic core_reset_delay = 1'b1;
  logic core_in_reset = 1'b1;

  always @(posedge clk) begin
    core_reset_delay <= !core_sync_second;
    core_in_reset <= core_reset_delay;
  end

  wire lite_in_reset = !lite_sync_second;

  logic core_in_reset_last = 1'b1;
  logic [2:0] core_reset_edges = '1;
  longint core_reset_begin = 0;
  longint core_reset_end = 0;

  always @(posedge clk) begin
    if (core_in_reset && !core_in_reset_last) core_reset_begin = cycle;
    if (!core_in_reset && core_in_reset_last) core_reset_end = cycle;
    core_in_reset_last <= core_in_reset;
    core_reset_edges <= {core_reset_edges[1:0], core_in_reset};
  end

  // read at a lite_clk edge, these cover the two clk cycles of the lite_clk cycle that the edge ends
  wire core_reset_in_lite_cycle = core_in_reset || core_in_reset_last;
  logic core_reset_in_lite_cycle_last = 1'b1;
  longint lite_readies_returned = 0;

  // port checks
  bit checks_armed = 1'b0;
  bit irq_check = 1'b0;
  bit irq_allowed = 1'b0;
  bit irq_held = 1'b0;
  bit stream_in_blocked = 1'b0;
  logic output_waiting = 1'b0;
  logic [127:0] output_waiting_data;
  logic output_waiting_last;
  logic write_response_waiting = 1'b0;
  logic [1:0] write_response_waiting_value;
  logic read_response_waiting = 1'b0;
  logic [33:0] read_response_waiting_value;
  int lite_address_accepted = 0;
  int lite_data_accepted = 0;
  int lite_write_answered = 0;
  int lite_read_accepted = 0;
  int lite_read_answered = 0;

  always @(posedge clk) begin
    if (checks_armed) begin
      if ($isunknown({s_axis_tready, m_axis_tvalid, irq}))
        fail($sformatf("unknown core-side control output: s_axis_tready %b m_axis_tvalid %b irq %b", s_axis_tready, m_axis_tvalid, irq));
      if (m_axis_tvalid && $isunknown(m_axis_tlast))
        fail("m_axis_tlast unknown while m_axis_tvalid is high");
      if (core_in_reset && (s_axis_tready || m_axis_tvalid))
        fail($sformatf("stream port active during core reset: s_axis_tready %b m_axis_tvalid %b", s_axis_tready, m_axis_tvalid));
      if (stream_in_blocked && s_axis_tvalid && s_axis_tready)
        fail("s_axis accepted a beat with no descriptor given since the core reset");
      if (output_waiting && !core_in_reset) begin
        if (!m_axis_tvalid)
          fail("m_axis_tvalid dropped before m_axis_tready");
        else if (m_axis_tdata !== output_waiting_data || m_axis_tlast !== output_waiting_last)
          fail("m_axis beat changed while waiting for m_axis_tready");
      end
      if (irq_check && irq && !irq_allowed)
        fail("irq raised before any completion that asked for it");
      if (irq_held && irq !== 1'b1)
        fail("irq dropped while IRQ_STATUS and IRQ_ENABLE held a common bit");
    end
    if (core_in_reset) stream_in_blocked = 1'b1;
    output_waiting <= m_axis_tvalid && !m_axis_tready;
    output_waiting_data <= m_axis_tdata;
    output_waiting_last <= m_axis_tlast;
  end

  always @(posedge lite_clk) begin
    if (checks_armed) begin
      if ($isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid}))
        fail("unknown AXI4-Lite ready or valid");
      if (s_axil_bvalid && $isunknown(s_axil_bresp))
        fail("s_axil_bresp unknown while s_axil_bvalid is high");
      if (s_axil_rvalid && $isunknown({s_axil_rresp, s_axil_rdata}))
        fail("s_axil_rdata or s_axil_rresp unknown while s_axil_rvalid is high");
      if (lite_in_reset && (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid))
        fail("AXI4-Lite port active during lite reset");

      // readies through a core reset
      // The return is judged only with every accepted AW, W and AR answered, because an access in flight or a held
      // half keeps its readies low on its own.
      if (core_reset_in_lite_cycle && ((s_axil_awvalid && s_axil_awready) || (s_axil_wvalid && s_axil_wready) || (s_axil_arvalid && s_axil_arready)))
        fail($sformatf("AXI4-Lite handshake in a lite_clk cycle with the core in reset: awvalid/awready %b%b wvalid/wready %b%b arvalid/arready %b%b",
                       s_axil_awvalid, s_axil_awready, s_axil_wvalid, s_axil_wready, s_axil_arvalid, s_axil_arready));
      if (core_reset_in_lite_cycle_last && !core_reset_in_lite_cycle && !lite_in_reset
          && lite_address_accepted == lite_write_answered && lite_data_accepted == lite_write_answered
          && lite_read_accepted == lite_read_answered) begin
        if (!(s_axil_awready && s_axil_wready && s_axil_arready))
          fail($sformatf("AXI4-Lite readies not all high in the first lite_clk cycle after a core reset, idle front end: awready %b wready %b arready %b",
                         s_axil_awready, s_axil_wready, s_axil_arready));
        lite_readies_returned++;
      end

      if (write_response_waiting && !lite_in_reset && (!s_axil_bvalid || s_axil_bresp !== write_response_waiting_value))
        fail("write response dropped or changed before s_axil_bready");
      if (read_response_waiting && !lite_in_reset && (!s_axil_rvalid || {s_axil_rresp, s_axil_rdata} !== read_response_waiting_value))
        fail("read response dropped or changed before s_axil_rready");

      // A new response seen here was given at the previous lite_clk edge, and the clk edge before that one must not
      // be in core reset. The register file's answer reaches the lite side at the next edge, and an access that it
      // had not answered when the reset took effect is answered only after the reset ends.
      if (((s_axil_bvalid && !write_response_waiting) || (s_axil_rvalid && !read_response_waiting)) && core_reset_edges[2])
        fail("AXI4-Lite response given while the core was in reset");

      // responses only for accepted accesses, counted since the last lite reset
      if (s_axil_bvalid && lite_write_answered >= lite_address_accepted)
        fail("write response without an accepted write address");
      if (s_axil_bvalid && lite_write_answered >= lite_data_accepted)
        fail("write response without accepted write data");
      if (s_axil_rvalid && lite_read_answered >= lite_read_accepted)
        fail("read response without an accepted read address");
    end
    if (lite_in_reset) begin
      lite_address_accepted = 0;
      lite_data_accepted = 0;
      lite_write_answered = 0;
      lite_read_accepted = 0;
      lite_read_answered = 0;
    end else begin
      if (s_axil_awvalid && s_axil_awready) lite_address_accepted++;
      if (s_axil_wvalid && s_axil_wready) lite_data_accepted++;
      if (s_axil_bvalid && s_axil_bready) lite_write_answered++;
      if (s_axil_arvalid && s_axil_arready) lite_read_accepted++;
      if (s_axil_rvalid && s_axil_rready) lite_read_answered++;
    end
    core_reset_in_lite_cycle_last <= core_reset_in_lite_cycle;
    write_response_waiting <= s_axil_bvalid && !s_axil_bready;
    write_response_waiting_value <= s_axil_bresp;
    read_response_waiting <= s_axil_rvalid && !s_axil_rready;
    read_response_waiting_value <= {s_axil_rresp, s_axil_rdata};
  end

  // descriptors

  function automatic bit is_compute(input logic [63:0] word);
    return word[3:0] <= 4'd5;
  endfunction

  function automatic int input_frame(input logic [63:0] word);
    if (word[3:0] <= 4'd5 || word[3:0] == 4'd9) return 1 << (word[7:4] - 1);
    if (word[3:0] == 4'd8) return 256;
    return 0;
  endfunction

  function automatic int output_frame(input logic [63:0] word);
    return is_compute(word) ? 1 << (word[7:4] - 1) : 0;
  endfunction

  function automatic logic [63:0] with_tag(input logic [63:0] word, input logic [15:0] tag, input bit irq_on_done);
    logic [63:0] result;
    result = word;
    result[63:48] = tag;
    result[8] = irq_on_done;
    return result;
  endfunction

  // cases

  logic [63:0] case_descriptor [MaxDescriptors];
  logic [127:0] case_input [MaxBeats];
  logic [127:0] case_output [MaxBeats];
  logic [31:0] case_counts [3];
  int case_descriptors = 0;
  int case_input_start [MaxDescriptors];
  int case_output_start [MaxDescriptors];
  string case_name = "";

  task automatic load_case(input string name);
    string folder;
    int inputs;
    int outputs;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    foreach (case_counts[i]) case_counts[i] = '0;
    $readmemh({folder, "counts.hex"}, case_counts);
    if ($isunknown(case_counts[0]) || case_counts[0] == 0 || case_counts[0] > MaxDescriptors
        || $isunknown(case_counts[1]) || case_counts[1] > MaxBeats || $isunknown(case_counts[2]) || case_counts[2] > MaxBeats) begin
      fail($sformatf("case %s: counts.hex missing or out of range", name));
      return;
    end
    $readmemh({folder, "desc.hex"}, case_descriptor);
    $readmemh({folder, "in.hex"}, case_input);
    if (case_counts[2] != 0) $readmemh({folder, "out.hex"}, case_output);
    case_descriptors = case_counts[0];
    inputs = 0;
    outputs = 0;
    for (int i = 0; i < case_descriptors; i++) begin
      if ($isunknown(case_descriptor[i])) fail($sformatf("case %s: descriptor %0d unreadable", name, i));
      case_input_start[i] = inputs;
      case_output_start[i] = outputs;
      inputs += input_frame(case_descriptor[i]);
      outputs += output_frame(case_descriptor[i]);
    end
    if (inputs != case_counts[1] || outputs != case_counts[2])
      fail($sformatf("case %s: descriptors give %0d input and %0d output beats, counts.hex %0d and %0d",
                     name, inputs, outputs, case_counts[1], case_counts[2]));
    if ($isunknown(case_input[inputs - 1]) || (outputs != 0 && $isunknown(case_output[outputs - 1])))
      fail($sformatf("case %s: in.hex or out.hex shorter than counts.hex", name));
    $display("case %s: %0d descriptors, %0d input beats, %0d output beats", name, case_descriptors, inputs, outputs);
  endtask

  // plans: descriptors pushed in order, each carrying the beats of one case descriptor

  int plan_count = 0;
  logic [63:0] plan_word [MaxPlan];
  int plan_data [MaxPlan];
  int plan_input_start [MaxPlan];
  int plan_output_start [MaxPlan];
  int source_map [MaxBeats];
  logic source_last [MaxBeats];
  int source_total = 0;
  int sink_map [MaxBeats];
  logic sink_last [MaxBeats];
  logic sink_irq [MaxBeats];
  int sink_total = 0;

  function automatic void plan_clear();
    plan_count = 0;
  endfunction

  function automatic void plan_add_word(input logic [63:0] word, input int index);
    plan_word[plan_count] = word;
    plan_data[plan_count] = index;
    plan_count++;
  endfunction

  function automatic void plan_add(input int index);
    plan_add_word(case_descriptor[index], index);
  endfunction

  function automatic void plan_finish();
    int beats;
    source_total = 0;
    sink_total = 0;
    for (int k = 0; k < plan_count; k++) begin
      plan_input_start[k] = source_total;
      beats = input_frame(plan_word[k]);
      for (int b = 0; b < beats; b++) begin
        source_map[source_total] = case_input_start[plan_data[k]] + b;
        source_last[source_total] = b == beats - 1;
        source_total++;
      end
      plan_output_start[k] = sink_total;
      beats = output_frame(plan_word[k]);
      for (int b = 0; b < beats; b++) begin
        sink_map[sink_total] = case_output_start[plan_data[k]] + b;
        sink_last[sink_total] = b == beats - 1;
        sink_irq[sink_total] = b == beats - 1 && plan_word[k][8];
        sink_total++;
      end
    end
  endfunction

  // stream sink

  int sink_next = 0;
  int sink_limit = 0;
  int sink_frames = 0;
  int sink_stall = 0;
  bit sink_hold = 1'b0;
  int mismatches = 0;
  longint frame_end_cycle [MaxPlan];
  longint output_beats_in_lite_reset = 0;

  task automatic sink_arm();
    sink_next = 0;
    sink_frames = 0;
    mismatches = 0;
    sink_limit = sink_total;
  endtask

  always @(posedge clk) begin
    if (checks_armed && m_axis_tvalid === 1'b1 && m_axis_tready && !core_in_reset) begin
      if (sink_next >= sink_limit) begin
        fail($sformatf("unexpected output beat %032h", m_axis_tdata));
      end else begin
        if (m_axis_tdata !== case_output[sink_map[sink_next]]) begin
          mismatches++;
          if (mismatches <= 4)
            $display("mismatch: case %s output beat %0d (frame %0d): expected %032h, got %032h",
                     case_name, sink_map[sink_next], sink_frames, case_output[sink_map[sink_next]], m_axis_tdata);
        end
        if (m_axis_tlast !== sink_last[sink_next])
          fail($sformatf("case %s output beat %0d: m_axis_tlast %b, expected %b", case_name, sink_map[sink_next], m_axis_tlast, sink_last[sink_next]));
        if (lite_in_reset) output_beats_in_lite_reset++;
        if (sink_last[sink_next]) begin
          if (mismatches != 0) fail($sformatf("case %s: output frame %0d differs from the model in %0d beats", case_name, sink_frames, mismatches));
          frame_end_cycle[sink_frames] = cycle;
          sink_frames++;
          if (sink_irq[sink_next]) irq_allowed = 1'b1;
        end
        sink_next++;
      end
    end
    if (core_in_reset) sink_limit = sink_next;
    m_axis_tready <= !sink_hold && !chance(sink_stall);
  end

  // stream source
  // The source, each AXI4-Lite channel and the longer checks each run as one process that tasks hand requests to.
  // Every task call is inlined in the Verilator build, and with the accesses inlined the bench took minutes to compile.

  int source_gap = 0;
  int source_sent = 0;
  int source_limit = MaxBeats;
  bit source_abort = 1'b0;
  bit source_busy = 1'b0;
  bit source_request = 1'b0;
  bit source_dma = 1'b0;
  longint source_accept_cycle = 0;
  longint plan_first_beat_cycle [MaxPlan];

  task automatic send_beats(input int first, input int count);
    bit accepted;
    for (int b = first; b < first + count && !source_abort; b++) begin
      while ((b >= source_limit || chance(source_gap)) && !source_abort) begin
        s_axis_tvalid = 1'b0;
        next_clk();
      end
      if (source_abort) break;
      s_axis_tvalid = 1'b1;
      s_axis_tdata = case_input[source_map[b]];
      s_axis_tlast = source_last[b];
      accepted = 1'b0;
      while (!accepted && !source_abort) begin
        @(posedge clk);
        if (s_axis_tready === 1'b1) begin
          accepted = 1'b1;
          source_sent++;
          source_accept_cycle = cycle;
        end
        settle();
      end
    end
    s_axis_tvalid = 1'b0;
  endtask

  // a DMA that sends a compute frame only after the previous compute frame's output has arrived
  task automatic feed_plan(input bit dma);
    int previous;
    previous = -1;
    for (int k = 0; k < plan_count && !source_abort; k++) begin
      if (dma && is_compute(plan_word[k]) && previous >= 0) begin
        while (sink_next < plan_output_start[previous] + output_frame(plan_word[previous]) && !source_abort)
          next_clk();
      end
      send_beats(plan_input_start[k], 1);
      plan_first_beat_cycle[k] = source_accept_cycle;
      send_beats(plan_input_start[k] + 1, input_frame(plan_word[k]) - 1);
      if (!is_compute(plan_word[k]) && plan_word[k][8]) irq_allowed = 1'b1;
      if (is_compute(plan_word[k])) previous = k;
    end
    s_axis_tvalid = 1'b0;
  endtask

  initial begin
    forever begin
      wait (source_request);
      source_request = 1'b0;
      feed_plan(source_dma);
      source_busy = 1'b0;
    end
  end

  task automatic start_source(input bit dma);
    source_dma = dma;
    source_sent = 0;
    source_abort = 1'b0;
    source_busy = 1'b1;
    source_request = 1'b1;
  endtask

  task automatic stop_source();
    source_abort = 1'b1;
    while (source_busy) next_clk();
    source_abort = 1'b0;
  endtask

  // AXI4-Lite write channel
  // a delay of Never keeps that half idle; the master gives up when its own reset (lite_rst_n) is asserted

  int response_stall = 0;
  bit write_request = 1'b0;
  bit write_finished = 1'b0;
  logic [11:0] write_request_address;
  logic [31:0] write_request_data;
  logic [3:0] write_request_strobe;
  int write_request_address_delay;
  int write_request_data_delay;
  logic [1:0] write_result;
  bit write_completed;
  longint write_address_cycle = 0;
  longint write_data_cycle = 0;
  longint write_response_cycle = 0;

  initial begin
    bit address_done;
    bit data_done;
    bit master_reset;
    int step;
    forever begin
      wait (write_request);
      write_request = 1'b0;
      address_done = 1'b0;
      data_done = 1'b0;
      master_reset = 1'b0;
      write_completed = 1'b0;
      write_result = 2'bxx;
      write_address_cycle = -1;
      write_data_cycle = -1;
      write_response_cycle = -1;
      step = 0;
      s_axil_awaddr = write_request_address;
      s_axil_wdata = write_request_data;
      s_axil_wstrb = write_request_strobe;
      while (!write_completed && !master_reset) begin
        s_axil_awvalid = !address_done && write_request_address_delay != Never && step >= write_request_address_delay;
        s_axil_wvalid = !data_done && write_request_data_delay != Never && step >= write_request_data_delay;
        s_axil_bready = !chance(response_stall);
        @(posedge lite_clk);
        if (s_axil_awvalid && s_axil_awready === 1'b1) begin
          address_done = 1'b1;
          write_address_cycle = cycle;
        end
        if (s_axil_wvalid && s_axil_wready === 1'b1) begin
          data_done = 1'b1;
          write_data_cycle = cycle;
        end
        if (s_axil_bvalid === 1'b1 && s_axil_bready) begin
          write_result = s_axil_bresp;
          write_completed = 1'b1;
          write_response_cycle = cycle;
        end
        master_reset = lite_rst_n !== 1'b1;
        settle();
        step++;
        if (step > LiteTimeout && !write_completed) begin
          fail($sformatf("write to %03h got no response in %0d lite_clk cycles", write_request_address, LiteTimeout));
          break;
        end
      end
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_bready = 1'b0;
      write_finished = 1'b1;
    end
  end

  task automatic lite_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            input int address_delay, input int data_delay,
                            output logic [1:0] response, output bit completed);
    write_request_address = address;
    write_request_data = data;
    write_request_strobe = strobe;
    write_request_address_delay = address_delay;
    write_request_data_delay = data_delay;
    write_finished = 1'b0;
    write_request = 1'b1;
    wait (write_finished);
    response = write_result;
    completed = write_completed;
  endtask

  // AXI4-Lite read channel

  bit read_request = 1'b0;
  bit read_finished = 1'b0;
  logic [11:0] read_request_address;
  int read_request_delay;
  logic [1:0] read_result;
  logic [31:0] read_result_data;
  bit read_completed;
  longint read_address_cycle = 0;
  longint read_response_cycle = 0;
  longint read_ready_from = 0;

  initial begin
    bit address_done;
    bit master_reset;
    int step;
    forever begin
      wait (read_request);
      read_request = 1'b0;
      address_done = 1'b0;
      master_reset = 1'b0;
      read_completed = 1'b0;
      read_result = 2'bxx;
      read_result_data = 'x;
      read_address_cycle = -1;
      read_response_cycle = -1;
      step = 0;
      s_axil_araddr = read_request_address;
      while (!read_completed && !master_reset) begin
        s_axil_arvalid = !address_done && step >= read_request_delay;
        s_axil_rready = !chance(response_stall) && cycle >= read_ready_from;
        @(posedge lite_clk);
        if (s_axil_arvalid && s_axil_arready === 1'b1) begin
          address_done = 1'b1;
          read_address_cycle = cycle;
        end
        if (s_axil_rvalid === 1'b1 && s_axil_rready) begin
          read_result = s_axil_rresp;
          read_result_data = s_axil_rdata;
          read_completed = 1'b1;
          read_response_cycle = cycle;
        end
        master_reset = lite_rst_n !== 1'b1;
        settle();
        step++;
        if (step > LiteTimeout && !read_completed) begin
          fail($sformatf("read of %03h got no response in %0d lite_clk cycles", read_request_address, LiteTimeout));
          break;
        end
      end
      s_axil_arvalid = 1'b0;
      s_axil_rready = 1'b0;
      read_finished = 1'b1;
    end
  end

  task automatic lite_read_delayed(input logic [11:0] address, input int delay, output logic [31:0] data,
                                   output logic [1:0] response, output bit completed);
    read_request_address = address;
    read_request_delay = delay;
    read_finished = 1'b0;
    read_request = 1'b1;
    wait (read_finished);
    data = read_result_data;
    response = read_result;
    completed = read_completed;
  endtask

  task automatic lite_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                           output bit completed);
    lite_read_delayed(address, 0, data, response, completed);
  endtask

  // register access

  localparam int AccessWrite = 0;
  localparam int AccessRead = 1;
  localparam int AccessExpect = 2;

  bit access_request = 1'b0;
  bit access_finished = 1'b0;
  int access_kind;
  logic [11:0] access_address;
  logic [31:0] access_data;
  logic [3:0] access_strobe;
  logic [1:0] access_response;

  initial begin
    logic [1:0] response;
    logic [31:0] value;
    bit completed;
    forever begin
      wait (access_request);
      access_request = 1'b0;
      if (access_kind == AccessWrite) begin
        lite_write(access_address, access_data, access_strobe, 0, 0, response, completed);
        if (!completed)
          fail($sformatf("write to %03h got no response", access_address));
        else if (response !== access_response)
          fail($sformatf("write of %08h to %03h: response %b, expected %b", access_data, access_address, response, access_response));
      end else begin
        lite_read(access_address, value, response, completed);
        if (!completed)
          fail($sformatf("read of %03h got no response", access_address));
        else if (response !== Okay)
          fail($sformatf("read of %03h: response %b, expected OKAY", access_address, response));
        else if (access_kind == AccessExpect && value !== access_data)
          fail($sformatf("register %03h reads %08h, expected %08h", access_address, value, access_data));
        access_data = value;
      end
      access_finished = 1'b1;
    end
  end

  task automatic register_access(input int kind, input logic [11:0] address, input logic [31:0] data,
                                 input logic [3:0] strobe, input logic [1:0] response);
    access_kind = kind;
    access_address = address;
    access_data = data;
    access_strobe = strobe;
    access_response = response;
    access_finished = 1'b0;
    access_request = 1'b1;
    wait (access_finished);
  endtask

  task automatic write_strobed(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               input logic [1:0] expected);
    register_access(AccessWrite, address, data, strobe, expected);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected);
    register_access(AccessWrite, address, data, 4'hF, expected);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    register_access(AccessRead, address, 32'h0, 4'h0, Okay);
    data = access_data;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected);
    register_access(AccessExpect, address, expected, 4'h0, Okay);
  endtask

  task automatic expect_unmapped(input logic [11:0] address);
    logic [31:0] value;
    logic [1:0] response;
    bit completed;
    lite_read(address, value, response, completed);
    if (!completed || response !== Slverr || value !== 32'h0)
      fail($sformatf("read of unmapped %03h: response %b data %08h, expected SLVERR and 0", address, response, value));
    write_register(address, 32'hFFFF_FFFF, Slverr);
  endtask

  // irq follows IRQ_STATUS and IRQ_ENABLE one cycle after they change, which the ports do not show, so it is judged a few cycles after the access
  task automatic expect_irq(input logic value, input string what);
    repeat (4) next_clk();
    if (irq !== value) fail($sformatf("irq %b, expected %b, %s", irq, value, what));
  endtask

  // the tile as the bench expects it

  longint done_total = 0;
  logic [15:0] last_tag = '0;
  int compute_pushed = 0;

  function automatic void forget_tile();
    done_total = 0;
    last_tag = '0;
    compute_pushed = 0;
  endfunction

  task automatic push_descriptor(input logic [63:0] word, input logic [1:0] expected);
    write_register(AddrDescWord0, word[31:0], Okay);
    write_register(AddrDescWord1, word[63:32], Okay);
    if (expected == Okay) stream_in_blocked = 1'b0;
    write_register(AddrDescPush, 32'h1, expected);
    if (expected == Okay && is_compute(word)) compute_pushed++;
  endtask

  task automatic push_plan();
    logic [31:0] status;
    int queued;
    queued = 8;
    for (int k = 0; k < plan_count; k++) begin
      while (queued >= 8) begin
        read_register(AddrStatus, status);
        queued = status[3:0];
      end
      push_descriptor(plan_word[k], Okay);
      queued++;
    end
  endtask

  task automatic wait_outputs();
    while (sink_next < sink_total || source_busy) next_clk();
  endtask

  function automatic void plan_completed();
    done_total += plan_count;
    last_tag = plan_word[plan_count - 1][63:48];
  endfunction

  bit run_request = 1'b0;
  bit run_finished = 1'b0;
  bit run_dma;
  bit run_push;

  initial begin
    forever begin
      wait (run_request);
      run_request = 1'b0;
      sink_arm();
      start_source(run_dma);
      if (run_push) push_plan();
      wait_outputs();
      plan_completed();
      run_finished = 1'b1;
    end
  end

  task automatic run_plan(input bit dma, input bit push);
    run_dma = dma;
    run_push = push;
    run_finished = 1'b0;
    run_request = 1'b1;
    wait (run_finished);
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    for (int poll = 0; poll < 64; poll++) begin
      read_register(AddrStatus, status);
      if (!status[5]) break;
    end
    if (status !== 32'h0)
      fail($sformatf("STATUS %08h after the last completion, expected 0 (idle, queue empty, groups free)", status));
  endtask

  // IRQ_STATUS must hold DONE when some descriptor of the plan asked for it, plus the given error bits
  bit check_request = 1'b0;
  bit check_finished = 1'b0;
  logic [31:0] check_errors;

  initial begin
    logic [31:0] expected;
    logic [31:0] enable;
    bit any_irq;
    forever begin
      wait (check_request);
      check_request = 1'b0;
      any_irq = 1'b0;
      for (int k = 0; k < plan_count; k++) any_irq |= plan_word[k][8];
      expected = check_errors | (any_irq ? IrqDone : 32'h0);
      wait_idle();
      expect_register(AddrDoneCount, {16'h0, done_total[15:0]});
      expect_register(AddrLastTag, {16'h0, last_tag});
      expect_register(AddrIrqStatus, expected);
      read_register(AddrIrqEnable, enable);
      expect_irq(|(expected & enable), $sformatf("with IRQ_STATUS %08h and IRQ_ENABLE %08h", expected, enable));
      if (expected != 0) begin
        write_register(AddrIrqStatus, expected, Okay);
        expect_register(AddrIrqStatus, 32'h0);
        expect_irq(1'b0, "after IRQ_STATUS was cleared");
      end
      irq_allowed = 1'b0;
      check_finished = 1'b1;
    end
  end

  task automatic check_after_plan(input logic [31:0] errors);
    check_errors = errors;
    check_finished = 1'b0;
    check_request = 1'b1;
    wait (check_finished);
  endtask

  task automatic plan_case();
    plan_clear();
    for (int i = 0; i < case_descriptors; i++) plan_add(i);
    plan_finish();
  endtask

  task automatic run_case(input string name);
    load_case(name);
    plan_case();
    run_plan(1'b0, 1'b1);
    check_after_plan(32'h0);
    $display("case %s: %0d output frames match the model", name, sink_frames);
  endtask

  // reset

  task automatic reset_both();
    rst_n = 1'b0;
    lite_rst_n = 1'b0;
    repeat (8) next_lite();
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    while (core_in_reset || lite_in_reset) next_lite();
    repeat (2) next_lite();
    checks_armed = 1'b1;
  endtask

  int elements = 0;

  task automatic check_reset_values();
    logic [31:0] capability;
    expect_register(AddrId, IdValue);
    read_register(AddrCapability, capability);
    elements = capability[3:0];
    if (elements < 3 || elements > 5 || capability[31:4] != 28'h000_0B84)
      fail($sformatf("CAPABILITY %08h, expected 3 to 5 elements, depth 4, queue 8, largest log2 N 11, no INT16", capability));
    expect_register(AddrStatus, 32'h0);
    expect_register(AddrIrqStatus, 32'h0);
    expect_register(AddrIrqEnable, 32'h0);
    expect_register(AddrDoneCount, 32'h0);
    expect_register(AddrLastTag, 32'h0);
    expect_register(AddrDescWord0, 32'h0);
    expect_register(AddrDescWord1, 32'h0);
    expect_register(AddrDescPush, 32'h0);
    expect_irq(1'b0, "after reset");
  endtask

  // workload: back-to-back 2,048-point transforms at full stream rate

  task automatic test_workload();
    longint interval;
    longint worst;
    load_case("workload");
    write_register(AddrIrqEnable, IrqDone, Okay);
    irq_check = 1'b1;
    plan_case();
    run_plan(1'b0, 1'b1);
    check_after_plan(32'h0);
    if (sink_frames < 2) fail("workload: fewer than two frames to measure");
    worst = 0;
    for (int k = 1; k < sink_frames; k++) begin
      interval = frame_end_cycle[k] - frame_end_cycle[k - 1];
      $display("completion interval %0d: %0d cycles", k, interval);
      if (interval > worst) worst = interval;
    end
    $display("FIGURE fft2048_cycles %0d", worst);
    $display("FIGURE elements %0d", elements);
    if (worst * elements > 84000)
      fail($sformatf("workload: %0d cycles per 2,048-point FFT at %0d elements is over 84,000 element-cycles", worst, elements));
  endtask

  task automatic test_cases(input string first, input string second, input int gap, input int stall);
    source_gap = gap;
    sink_stall = stall;
    write_register(AddrIrqEnable, IrqDone, Okay);
    irq_check = 1'b1;
    run_case(first);
    if (second != "") run_case(second);
  endtask

  // flow control

  task automatic expect_groups(input int group, input int state, input int other_state, input string what);
    logic [31:0] status;
    int states [2];
    for (int poll = 0; poll < 2000; poll++) begin
      read_register(AddrStatus, status);
      states[0] = status[10:8];
      states[1] = status[14:12];
      if (states[group] == state && states[1 - group] == other_state) return;
    end
    fail($sformatf("%s: STATUS %08h, expected group %0d in state %0d and group %0d in state %0d",
                   what, status, group, state, 1 - group, other_state));
  endtask

  task automatic test_flow_control();
    logic [31:0] status;
    int group;
    write_register(AddrIrqEnable, IrqDone, Okay);
    irq_check = 1'b1;

    // one transform on an idle tile
    load_case("fft_sizes");
    plan_clear();
    plan_add(0);
    plan_add(8);
    plan_finish();
    run_plan(1'b0, 1'b1);
    check_after_plan(32'h0);
    $display("lone 2,048-point FFT: %0d cycles from first input beat to last output beat",
             frame_end_cycle[0] - plan_first_beat_cycle[1]);

    // group states with the output held
    plan_clear();
    plan_add(6);
    plan_add(1);
    plan_finish();
    group = compute_pushed % 2;
    sink_hold = 1'b1;
    sink_arm();
    push_plan();
    source_limit = 1;
    start_source(1'b0);
    while (source_sent < 1) next_clk();
    read_register(AddrStatus, status);
    if (status[3:0] != 1 || !status[5] || status[10:8] != (group == 0 ? StateLoading : StateFree)
        || status[14:12] != (group == 1 ? StateLoading : StateFree))
      fail($sformatf("STATUS %08h while the first frame loads, expected one queued, busy, group %0d loading", status, group));
    source_limit = MaxBeats;
    expect_groups(group, StateComputing, StateLoaded, "second frame loaded behind a computing group");
    expect_groups(group, StateUnloading, StateUnloading, "both frames computed with the output held");
    read_register(AddrStatus, status);
    if (status[3:0] != 0 || !status[5] || m_axis_tvalid !== 1'b1)
      fail($sformatf("STATUS %08h, m_axis_tvalid %b with the output held, expected busy and valid", status, m_axis_tvalid));
    sink_hold = 1'b0;
    sink_stall = 30;
    wait_outputs();
    plan_completed();
    check_after_plan(32'h0);

    // a DMA that sends frame k+1 only after output k has arrived, with back-pressure on both streams
    plan_clear();
    for (int i = 1; i <= 5; i++) plan_add(i);
    plan_finish();
    source_gap = 30;
    sink_stall = 40;
    run_plan(1'b1, 1'b1);
    check_after_plan(32'h0);

    // back to back, then idle
    load_case("small");
    plan_case();
    source_gap = 10;
    sink_stall = 20;
    run_plan(1'b0, 1'b1);
    repeat (2000) next_clk();
    check_after_plan(32'h0);
  endtask

  // unload order

  task automatic test_unload_order();
    int group;
    longint waiting;
    longint first_beat;
    write_register(AddrIrqEnable, IrqDone, Okay);
    irq_check = 1'b1;
    load_case("fft_sizes");

    // a 16-point FFT behind a 2,048-point FFT is computed while the large frame unloads, and waits for its last beat
    plan_clear();
    plan_add(0);
    plan_add(8);
    plan_add(1);
    plan_add(2);
    plan_finish();
    group = compute_pushed % 2;
    sink_stall = 0;
    sink_arm();
    start_source(1'b0);
    push_plan();
    while (sink_next == 0) next_clk();
    expect_groups(group, StateUnloading, StateUnloading, "16-point frame computed while the 2,048-point frame unloads");
    waiting = cycle;
    if (sink_next >= plan_output_start[2])
      fail($sformatf("output beat %0d already sent when the 16-point frame was computed", sink_next));
    while (sink_next <= plan_output_start[2]) next_clk();
    first_beat = cycle;
    wait_outputs();
    plan_completed();
    check_after_plan(32'h0);
    $display("16-point frame seen computed at cycle %0d, its first beat taken at cycle %0d, the 2,048-point frame's last at %0d",
             waiting, first_beat, frame_end_cycle[0]);

    // equal sizes, with the output held in mid-frame for longer than a kernel
    plan_clear();
    for (int i = 0; i < 4; i++) plan_add(1);
    plan_finish();
    group = compute_pushed % 2;
    sink_arm();
    start_source(1'b0);
    push_plan();
    while (sink_next < 3) next_clk();
    sink_hold = 1'b1;
    expect_groups(group, StateUnloading, StateUnloading, "frame computed while the output is held in mid-frame");
    repeat (1000) next_clk();
    sink_hold = 1'b0;
    sink_stall = 30;
    wait_outputs();
    plan_completed();
    check_after_plan(32'h0);

    // a long output stall on every frame of a mixed sequence
    plan_clear();
    plan_add(7);
    plan_add(1);
    plan_add(3);
    plan_add(1);
    plan_finish();
    sink_stall = 90;
    run_plan(1'b0, 1'b1);
    check_after_plan(32'h0);
  endtask

  // errors

  logic [11:0] unmapped_offsets [8] = '{12'h01C, 12'h02C, 12'h030, 12'h03C, 12'h100, 12'h400, 12'h800, 12'hFFC};

  // unknown kernel codes, sizes out of range, tap counts out of range, then each reserved field
  logic [63:0] invalid_descriptors [27] = '{
    64'h0000_0000_0000_0046, 64'h0000_0000_0000_0047, 64'h0000_0000_0000_004A, 64'h0000_0000_0000_004F,
    64'h0000_0000_0000_0030, 64'h0000_0000_0000_00C0, 64'h0000_0000_0000_00F1, 64'h0000_0000_0000_0004,
    64'h0000_0000_0000_0035, 64'h0000_0000_0000_0009, 64'h0000_0000_0000_00C9,
    64'h0000_0000_0000_0062, 64'h0000_0000_0000_0063, 64'h0000_0801_0000_0062, 64'h0000_0FFF_0000_0063,
    64'h0000_0000_0000_0240, 64'h0000_0000_0000_0440, 64'h0000_0000_0000_0840, 64'h0000_0000_0000_8040,
    64'h0000_0000_0001_0040, 64'h0000_0000_0080_0040, 64'h0000_0000_0100_0040, 64'h0000_0000_8000_0040,
    64'h0000_1000_0000_0040, 64'h0000_8000_0000_0040, 64'h0000_0000_0000_0208, 64'h0000_4000_0000_0008
  };

  task automatic same_cycle(input logic [31:0] value);
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] data;
    bit write_done;
    bit read_done;
    next_lite();
    fork
      lite_write(AddrDescWord1, value, 4'hF, 0, 0, write_response, write_done);
      lite_read(AddrDescWord1, data, read_response, read_done);
    join
    if (!write_done || !read_done || write_response !== Okay || read_response !== Okay)
      fail("write and read in one cycle: an access did not complete with OKAY");
    if (data !== value)
      fail($sformatf("write and read in one cycle: read %08h, expected the written %08h", data, value));
  endtask

  // a write arrives with the later of its two halves and is ordered against a read by that cycle
  task automatic write_against_read(input int address_delay, input int data_delay, input int read_delay,
                                    input logic [31:0] old_value, input logic [31:0] value);
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] data;
    bit write_done;
    bit read_done;
    longint arrival;
    next_lite();
    fork
      lite_write(AddrDescWord1, value, 4'hF, address_delay, data_delay, write_response, write_done);
      lite_read_delayed(AddrDescWord1, read_delay, data, read_response, read_done);
    join
    arrival = write_address_cycle > write_data_cycle ? write_address_cycle : write_data_cycle;
    if (!write_done || !read_done || write_response !== Okay || read_response !== Okay)
      fail("write against read: an access did not complete with OKAY");
    if (read_address_cycle < arrival && data !== old_value)
      fail($sformatf("read arriving before a write (AW %0d, W %0d, AR %0d) returned %08h, expected the old %08h",
                     write_address_cycle, write_data_cycle, read_address_cycle, data, old_value));
    if (read_address_cycle >= arrival && data !== value)
      fail($sformatf("read arriving with or after a write (AW %0d, W %0d, AR %0d) returned %08h, expected the written %08h",
                     write_address_cycle, write_data_cycle, read_address_cycle, data, value));
    expect_register(AddrDescWord1, value);
  endtask

  task automatic run_frames_with_tlast(input int early, input int missing, input logic [31:0] errors);
    plan_clear();
    plan_add_word(with_tag(case_descriptor[1], 16'h0200, 1'b0), 1);
    plan_add_word(with_tag(case_descriptor[2], 16'h0201, 1'b0), 2);
    plan_finish();
    if (early >= 0) source_last[early] = 1'b1;
    if (missing >= 0) source_last[missing] = 1'b0;
    run_plan(1'b0, 1'b1);
    expect_irq(|(errors & IrqTlast), "after two frames with TLAST_ERROR enabled");
    check_after_plan(errors);
  endtask

  task automatic test_errors();
    logic [31:0] status;
    logic [63:0] word;
    logic [63:0] invalid [$];
    int accepted;
    int taken;
    load_case("small");

    // unmapped offsets, and address bits 1:0
    write_register(AddrDescWord0, 32'h0000_0040, Okay);
    foreach (unmapped_offsets[i]) expect_unmapped(unmapped_offsets[i]);
    expect_register(AddrId | 12'h3, IdValue);
    write_register(AddrIrqEnable | 12'h2, 32'h5, Okay);
    expect_register(AddrIrqEnable | 12'h1, 32'h5);
    write_register(AddrIrqEnable, 32'h0, Okay);
    expect_register(AddrDescWord0, 32'h0000_0040);
    expect_register(AddrDescWord1, 32'h0);
    expect_register(AddrIrqStatus, 32'h0);
    expect_register(AddrStatus, 32'h0);

    // read-only registers ignore writes
    write_register(AddrId, 32'hFFFF_FFFF, Okay);
    write_register(AddrCapability, 32'hFFFF_FFFF, Okay);
    write_register(AddrStatus, 32'hFFFF_FFFF, Okay);
    write_register(AddrDoneCount, 32'hFFFF_FFFF, Okay);
    write_register(AddrLastTag, 32'hFFFF_FFFF, Okay);
    expect_register(AddrId, IdValue);
    expect_register(AddrCapability, {28'h000_0B84, 4'(elements)});
    expect_register(AddrStatus, 32'h0);
    expect_register(AddrDoneCount, 32'h0);
    expect_register(AddrLastTag, 32'h0);
    expect_register(AddrDescPush, 32'h0);

    // byte strobes
    write_register(AddrDescWord0, 32'h0, Okay);
    write_strobed(AddrDescWord0, 32'hA1B2_C3D4, 4'b0101, Okay);
    expect_register(AddrDescWord0, 32'h00B2_00D4);
    write_register(AddrDescWord1, 32'hFFFF_FFFF, Okay);
    write_strobed(AddrDescWord1, 32'h1234_5678, 4'b1010, Okay);
    expect_register(AddrDescWord1, 32'h12FF_56FF);
    write_strobed(AddrIrqEnable, 32'hFFFF_FFFF, 4'b1110, Okay);
    expect_register(AddrIrqEnable, 32'h0);
    write_strobed(AddrIrqEnable, 32'hFFFF_FFFF, 4'b0001, Okay);
    expect_register(AddrIrqEnable, 32'hF);
    write_register(AddrIrqEnable, 32'h0, Okay);

    // a push with no strobe does nothing
    write_register(AddrDescWord0, case_descriptor[1][31:0], Okay);
    write_register(AddrDescWord1, case_descriptor[1][63:32], Okay);
    write_strobed(AddrDescPush, 32'h1, 4'b0000, Okay);
    expect_register(AddrStatus, 32'h0);

    // requests that meet
    same_cycle(32'h5A5A_0001);
    same_cycle(32'hA5A5_0002);
    same_cycle(32'h0F0F_0003);
    write_against_read(1, 1, 0, 32'h0F0F_0003, 32'hF0F0_0004);
    write_against_read(0, 4, 1, 32'hF0F0_0004, 32'h3C3C_0005);
    write_against_read(4, 0, 1, 32'h3C3C_0005, 32'hC3C3_0006);
    write_against_read(0, 3, 3, 32'hC3C3_0006, 32'h6969_0007);
    write_against_read(3, 0, 6, 32'h6969_0007, 32'h9696_0008);

    // invalid descriptors
    write_register(AddrIrqEnable, IrqDescError, Okay);
    foreach (invalid_descriptors[i]) begin
      push_descriptor(invalid_descriptors[i], Slverr);
      expect_register(AddrIrqStatus, IrqDescError);
      expect_irq(1'b1, $sformatf("after invalid descriptor %016h with DESC_ERROR enabled", invalid_descriptors[i]));
      expect_register(AddrStatus, 32'h0);
      write_register(AddrIrqStatus, IrqDescError, Okay);
      expect_irq(1'b0, "after DESC_ERROR was cleared");
    end
    stream_in_blocked = 1'b1;
    s_axis_tvalid = 1'b1;
    s_axis_tdata = case_input[0];
    s_axis_tlast = 1'b0;
    repeat (64) next_clk();
    s_axis_tvalid = 1'b0;
    stream_in_blocked = 1'b0;
    expect_register(AddrDoneCount, 32'h0);
    $display("errors: %0d invalid descriptors refused", $size(invalid_descriptors));

    // queue full with no input: the push after the eighth queued one is refused
    write_register(AddrIrqEnable, IrqOverflow, Okay);
    plan_clear();
    plan_add_word({case_descriptor[0][63:8], 8'hF8}, 0);
    push_descriptor(plan_word[0], Okay);
    accepted = 1;
    for (int j = 0; j < 12; j++) begin
      read_register(AddrStatus, status);
      taken = accepted - status[3:0];
      if (taken < 0 || taken > 2 || status[4] != (status[3:0] == 8) || !status[5])
        fail($sformatf("STATUS %08h after %0d pushes with no input", status, accepted));
      if (status[4]) break;
      word = with_tag(case_descriptor[1 + j % 3], 16'h0100 + 16'(j), 1'b0);
      push_descriptor(word, Okay);
      plan_add_word(word, 1 + j % 3);
      accepted++;
    end
    if (!status[4]) fail("queue never reported full");
    push_descriptor(with_tag(case_descriptor[1], 16'h01FF, 1'b0), Slverr);
    $display("errors: queue full after %0d accepted pushes (%0d taken by the loader), next push refused", accepted, taken);
    expect_register(AddrIrqStatus, IrqOverflow);
    expect_register(AddrStatus, status);
    expect_irq(1'b1, "with QUEUE_OVERFLOW set and enabled");
    write_register(AddrIrqEnable, IrqDone, Okay);
    expect_irq(1'b0, "with QUEUE_OVERFLOW set but not enabled");
    write_strobed(AddrIrqStatus, IrqOverflow, 4'b0000, Okay);
    write_strobed(AddrIrqStatus, 32'hFFFF_FF00, 4'b1110, Okay);
    write_register(AddrIrqStatus, IrqDone | IrqTlast | IrqDescError, Okay);
    expect_register(AddrIrqStatus, IrqOverflow);
    write_strobed(AddrIrqStatus, IrqOverflow, 4'b0001, Okay);
    expect_register(AddrIrqStatus, 32'h0);
    push_descriptor(64'h0000_0000_0000_0030, Slverr);
    expect_register(AddrIrqStatus, IrqOverflow | IrqDescError);
    write_register(AddrIrqStatus, IrqOverflow | IrqDescError, Okay);
    plan_finish();
    run_plan(1'b0, 1'b0);
    check_after_plan(32'h0);

    // framing by count with tlast early, missing and late
    write_register(AddrIrqEnable, IrqTlast, Okay);
    run_frames_with_tlast(-1, -1, 32'h0);
    run_frames_with_tlast(3, -1, IrqTlast);
    run_frames_with_tlast(-1, 7, IrqTlast);
    run_frames_with_tlast(8, 7, IrqTlast);
    run_frames_with_tlast(-1, 15, IrqTlast);

    // valid at the edges: a one-beat coefficient load, ignored tap count, the staged descriptor pushed again
    write_register(AddrIrqEnable, IrqDone, Okay);
    plan_clear();
    plan_add_word(64'h0000_0003_0000_0019, 1);
    word = {case_descriptor[1][63:44], 12'hFFF, case_descriptor[1][31:9], 1'b0, case_descriptor[1][7:0]};
    plan_add_word(word, 1);
    word[8] = 1'b1;
    plan_add_word(word, 1);
    plan_finish();
    sink_arm();
    start_source(1'b0);
    push_descriptor(plan_word[0], Okay);
    push_descriptor(plan_word[1], Okay);
    write_strobed(AddrDescWord0, 32'h0000_0100, 4'b0010, Okay);
    write_strobed(AddrDescPush, 32'h0, 4'b1000, Okay);
    compute_pushed++;
    wait_outputs();
    plan_completed();
    check_after_plan(32'h0);
  endtask

  // core reset in mid-traffic

  function automatic bit in_core_reset(input longint at);
    return at >= core_reset_begin && (core_reset_end <= core_reset_begin || at < core_reset_end);
  endfunction

  int core_trials = 0;
  int core_trials_refused = 0;

  // hold_cycles of 0 takes a reset of 6 to 8 cycles, within the specified minimum width
  task automatic core_reset_trial(input int target, input int offset, input int hold_cycles = 0);
    logic [1:0] response;
    logic [1:0] read_response;
    logic [1:0] probe_response;
    logic [31:0] data;
    logic [31:0] probe_data;
    logic [31:0] status;
    logic [31:0] enable;
    bit completed;
    bit read_completed;
    bit probe_completed;
    bit probe_write;
    bit handed_after;
    longint accepted;
    longint answered;
    int hold;

    // traffic: a twiddle load and a 16-point transform
    plan_clear();
    plan_add(0);
    plan_add_word(with_tag(case_descriptor[1], 16'h0001, 1'b1), 1);
    plan_finish();
    sink_arm();
    source_gap = 0;
    sink_stall = target == TargetStreamOut ? 50 : 0;
    start_source(1'b0);
    push_plan();
    case (target)
      TargetStreamIn: while (source_sent < 100) next_clk();
      TargetStreamOut: while (sink_next < 2) next_clk();
      TargetCompute: begin
        while (source_sent < source_total) next_clk();
        status = '0;
        for (int poll = 0; poll < 50 && status[10:8] != StateComputing && status[14:12] != StateComputing; poll++)
          read_register(AddrStatus, status);
        if (status[10:8] != StateComputing && status[14:12] != StateComputing)
          fail($sformatf("STATUS %08h, no group computing the frame", status));
      end
      default: while (source_sent < 64) next_clk();
    endcase

    hold = hold_cycles > 0 ? hold_cycles : 6 + offset % 3;
    probe_write = target == TargetRead;
    response = 2'bxx;
    read_response = 2'bxx;
    data = 'x;
    completed = 1'b1;
    read_completed = 1'b1;
    accepted = 0;
    answered = 0;
    next_lite();
    fork
      begin
        #(offset * period_ns);
        if (target == TargetCompute && sink_next != 0) fail("the transform finished before the core reset meant to meet it");
        rst_n = 1'b0;
        #(hold * period_ns);
        rst_n = 1'b1;
        if (target == TargetWritePush) source_abort = 1'b1;
      end
      begin
        repeat (2) next_lite();
        case (target)
          TargetWriteEnable: lite_write(AddrIrqEnable, 32'hE, 4'hF, 0, 0, response, completed);
          TargetHalfWrite: lite_write(AddrIrqEnable, 32'hE, 4'hF, 0, 8, response, completed);
          TargetWritePush: lite_write(AddrDescPush, 32'h1, 4'hF, 0, 0, response, completed);
          TargetRead: lite_read(AddrId, data, response, completed);

          // a write kept waiting behind a read whose response is held, so that its valids are high as the reset arrives
          TargetQueuedWrite: begin
            read_ready_from = cycle + 12;
            fork
              lite_read(AddrId, data, read_response, read_completed);
              begin
                repeat (2) next_lite();
                lite_write(AddrIrqEnable, 32'hE, 4'hF, 0, 0, response, completed);
              end
            join
            read_ready_from = 0;
          end
          default: ;
        endcase
        if (target == TargetRead) begin
          accepted = read_address_cycle;
          answered = read_response_cycle;
        end else begin
          accepted = write_address_cycle > write_data_cycle ? write_address_cycle : write_data_cycle;
          answered = write_response_cycle;
        end
        if (!completed) fail("access in flight across a core reset got no response");
      end
      begin
        // the probe is presented as the core reset takes effect and waits for the first cycle after it
        @(posedge core_in_reset);
        settle();
        if (target != TargetQueuedWrite) begin
          if (probe_write) begin
            lite_write(AddrDescWord1, 32'h0000_0BAD, 4'hF, 0, 0, probe_response, probe_completed);
            if (in_core_reset(write_address_cycle) || in_core_reset(write_data_cycle))
              fail("write presented during a core reset was accepted before the reset ended");
          end else begin
            lite_read(AddrStatus, probe_data, probe_response, probe_completed);
            if (in_core_reset(read_address_cycle))
              fail("read presented during a core reset was accepted before the reset ended");
            if (probe_data !== 32'h0)
              fail($sformatf("STATUS read in the first cycle after a core reset returned %08h, expected an idle tile", probe_data));
          end
          if (!probe_completed || probe_response !== Okay)
            fail("access waiting for the end of a core reset did not complete with OKAY");
        end
      end
    join

    // the source keeps offering its beat: it must not be taken
    repeat (8) next_clk();
    stop_source();

    // the access that met the reset
    // an access is handed to the register file at the lite_clk edge after it arrives, two clk cycles later
    core_trials++;
    handed_after = accepted + 2 >= core_reset_end && core_reset_end > core_reset_begin;
    $display("core reset trial: target %0d offset %0d hold %0d, reset cycles %0d..%0d, access accepted %0d answered %0d response %b",
             target, offset, hold, core_reset_begin, core_reset_end, accepted, answered, response);
    if (target != TargetStreamIn && target != TargetStreamOut && target != TargetCompute) begin
      if (response === Slverr) core_trials_refused++;
      if (response !== Okay && response !== Slverr)
        fail($sformatf("access across a core reset answered %b", response));
      if (response === Slverr && answered < core_reset_end)
        fail("access refused for a core reset was answered before the reset ended");
      if (answered < core_reset_begin && response !== Okay)
        fail("access answered before the core reset took effect was refused");
      if (handed_after && response !== Okay && target != TargetWritePush)
        fail("access handed over after a core reset ended was refused");
    end
    if (target == TargetRead && data !== (response === Okay ? IdValue : 32'h0))
      fail($sformatf("read of ID across a core reset returned %08h with response %b", data, response));
    if (target == TargetQueuedWrite) begin
      if (!read_completed || (read_response !== Okay && read_response !== Slverr))
        fail($sformatf("read ahead of a queued write across a core reset: completed %b response %b", read_completed, read_response));
      else if (data !== (read_response === Okay ? IdValue : 32'h0))
        fail($sformatf("read of ID ahead of a queued write returned %08h with response %b", data, read_response));
    end
    read_register(AddrIrqEnable, enable);
    case (target)
      TargetWriteEnable, TargetQueuedWrite: begin
        if (response === Slverr && enable !== 32'h0)
          fail($sformatf("IRQ_ENABLE %08h after a write refused for a core reset, expected 0", enable));
        if (!handed_after && enable !== 32'h0)
          fail($sformatf("IRQ_ENABLE %08h after a write handed over before a core reset ended, expected the reset value", enable));
        if (enable !== 32'h0 && enable !== 32'hE)
          fail($sformatf("IRQ_ENABLE %08h after a write across a core reset", enable));
        if (handed_after && enable !== 32'hE)
          fail("IRQ_ENABLE write handed over after a core reset ended was lost");
      end
      TargetHalfWrite: begin
        if (response !== Okay || enable !== 32'hE)
          fail($sformatf("write completed after a core reset: response %b, IRQ_ENABLE %08h, expected OKAY and 0000000e", response, enable));
      end
      default: begin
        if (enable !== 32'h0) fail($sformatf("IRQ_ENABLE %08h after a core reset, expected 0", enable));
      end
    endcase

    // the tile after release
    expect_register(AddrStatus, 32'h0);
    expect_register(AddrDoneCount, 32'h0);
    expect_register(AddrLastTag, 32'h0);
    read_register(AddrIrqStatus, status);
    if (target == TargetWritePush && handed_after) begin
      if (response !== Slverr || status !== IrqDescError)
        fail($sformatf("push after a core reset: response %b, IRQ_STATUS %08h, expected SLVERR and DESC_ERROR from the cleared staging words", response, status));
      write_register(AddrIrqStatus, IrqDescError, Okay);
    end else if (status !== 32'h0) begin
      fail($sformatf("IRQ_STATUS %08h after a core reset", status));
    end
    expect_irq(1'b0, "after a core reset");

    // a new frame after release
    forget_tile();
    write_register(AddrIrqEnable, IrqDone, Okay);
    sink_stall = 0;
    run_plan(1'b0, 1'b1);
    wait_idle();
    expect_register(AddrDoneCount, 32'h2);
    expect_register(AddrIrqStatus, IrqDone);
    expect_irq(1'b1, "after a completion with DONE enabled");
  endtask

  task automatic write_latency(output int latency);
    longint start;
    next_lite();
    start = cycle;
    write_register(AddrIrqEnable, 32'h0, Okay);
    latency = int'(cycle - start);
  endtask

  task automatic test_reset_core();
    int latency;
    load_case("small");
    write_register(AddrIrqEnable, IrqDone, Okay);
    plan_clear();
    plan_add(0);
    plan_add(1);
    plan_finish();
    run_plan(1'b0, 1'b1);
    check_after_plan(32'h0);
    write_latency(latency);
    $display("reset_core: a write takes %0d cycles from valid to response", latency);
    write_register(AddrIrqEnable, IrqDone, Okay);
    for (int offset = 0; offset < latency + 8; offset++) core_reset_trial(TargetWriteEnable, offset);
    for (int offset = 0; offset < latency + 8; offset++) core_reset_trial(TargetWritePush, offset);
    for (int offset = 0; offset < latency + 8; offset++) core_reset_trial(TargetRead, offset);
    for (int offset = 4; offset < latency + 14; offset++) core_reset_trial(TargetQueuedWrite, offset);
    for (int offset = 0; offset < 4; offset++) core_reset_trial(TargetHalfWrite, offset);
    for (int offset = 0; offset < 4; offset++) core_reset_trial(TargetStreamIn, offset);
    for (int offset = 0; offset < 4; offset++) core_reset_trial(TargetStreamOut, offset);
    for (int offset = 0; offset < 80; offset += 20) core_reset_trial(TargetCompute, offset);

    // resets of ten lite_clk cycles and more
    for (int offset = 0; offset < 4; offset++) begin
      core_reset_trial(TargetRead, 2 * offset, 20 + offset);
      core_reset_trial(TargetQueuedWrite, 9 + offset, 20 + offset);
    end
    $display("reset_core: %0d trials, %0d accesses refused with SLVERR", core_trials, core_trials_refused);
  endtask

  // core resets shorter than the specified minimum of four cycles
  task automatic test_reset_short();
    int latency;
    write_latency(latency);
    write_register(AddrIrqEnable, IrqDone, Okay);
    for (int hold = 1; hold < 4; hold++) begin
      for (int offset = 0; offset < latency + 8; offset++) core_reset_trial(TargetWritePush, offset, hold);
      for (int offset = 0; offset < latency + 8; offset++) core_reset_trial(TargetWriteEnable, offset, hold);
      for (int offset = 0; offset < latency + 8; offset++) core_reset_trial(TargetRead, offset, hold);
      for (int offset = 4; offset < latency + 14; offset++) core_reset_trial(TargetQueuedWrite, offset, hold);
    end
    $display("reset_core, shorter resets: %0d trials in all, %0d accesses refused with SLVERR", core_trials, core_trials_refused);
    $display("reset_core: readies checked in the first lite_clk cycle after %0d core resets", lite_readies_returned);
    if (lite_readies_returned == 0) fail("the readies were never judged after a core reset with an idle front end");
  endtask

  // lite reset in mid-traffic

  logic [31:0] staged_word1 = '0;
  int lite_trials = 0;

  task automatic lite_reset_trial(input int target, input int offset);
    logic [1:0] response;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] old_value;
    bit completed;
    int hold;
    int frame;

    // traffic: one 16-point transform on slow streams
    frame = 1 + lite_trials % 3;
    plan_clear();
    plan_add_word(with_tag(case_descriptor[frame], 16'(16'h0300 + lite_trials), 1'b0), frame);
    plan_finish();
    sink_arm();
    source_gap = 50;
    sink_stall = 50;
    start_source(1'b0);
    push_plan();
    staged_word1 = plan_word[0][63:32];
    if (offset % 2 == 0) begin
      while (sink_next < 1) next_clk();
    end else begin
      while (source_busy) next_clk();
      repeat (20) next_clk();
    end

    old_value = staged_word1;
    value = old_value ^ 32'h00FF_0F0F ^ (32'(lite_trials) << 24);
    hold = 4 + offset % 3;
    completed = 1'b0;
    response = 2'bxx;
    next_lite();
    fork
      begin
        #(offset * period_ns);
        lite_rst_n = 1'b0;
        #(hold * 2 * period_ns);
        lite_rst_n = 1'b1;
      end
      begin
        case (target)
          TargetWriteEnable: lite_write(AddrDescWord1, value, 4'hF, 0, 0, response, completed);
          TargetAddressOnly: lite_write(AddrDescWord1, value, 4'hF, 0, Never, response, completed);
          TargetDataOnly: lite_write(AddrDescWord1, value, 4'hF, Never, 0, response, completed);
          default: lite_read(AddrDescWord1, data, response, completed);
        endcase
      end
    join

    // first access after release
    next_lite();
    lite_read(AddrDescWord1, data, response, completed);
    if (!completed || response !== Okay)
      fail("first read after a lite reset did not complete with OKAY");
    lite_trials++;
    if (target == TargetWriteEnable) begin
      if (data !== old_value && data !== value)
        fail($sformatf("DESC_WORD1 %08h after a write cut by a lite reset, expected %08h or %08h", data, old_value, value));
    end else if (data !== old_value) begin
      fail($sformatf("DESC_WORD1 %08h after an access cut by a lite reset, expected the old %08h", data, old_value));
    end
    staged_word1 = data;

    // the core went on, and the registers and irq kept their state
    wait_outputs();
    plan_completed();
    wait_idle();
    expect_register(AddrDoneCount, {16'h0, done_total[15:0]});
    expect_register(AddrLastTag, {16'h0, last_tag});
    expect_register(AddrIrqStatus, IrqDone);
    expect_register(AddrIrqEnable, IrqDone);
  endtask

  task automatic test_reset_lite();
    int latency;
    load_case("small");
    write_latency(latency);
    write_register(AddrIrqEnable, IrqDone, Okay);
    plan_clear();
    plan_add(0);
    plan_add_word(with_tag(case_descriptor[1], 16'h0001, 1'b1), 1);
    plan_finish();
    run_plan(1'b0, 1'b1);
    wait_idle();
    expect_irq(1'b1, "after a completion with DONE enabled");
    irq_held = 1'b1;
    $display("reset_lite: a write takes %0d cycles from valid to response", latency);
    for (int offset = 0; offset < latency + 6; offset++) lite_reset_trial(TargetWriteEnable, offset);
    for (int offset = 0; offset < 6; offset++) lite_reset_trial(TargetAddressOnly, offset);
    for (int offset = 0; offset < 6; offset++) lite_reset_trial(TargetDataOnly, offset);
    for (int offset = 0; offset < latency + 6; offset++) lite_reset_trial(TargetRead, offset);
    irq_held = 1'b0;
    write_register(AddrIrqStatus, IrqDone, Okay);
    expect_irq(1'b0, "after DONE was cleared");
    $display("reset_lite: %0d trials, %0d output beats moved during a lite reset", lite_trials, output_beats_in_lite_reset);
    if (output_beats_in_lite_reset == 0) fail("no output beat moved while the AXI4-Lite side was in reset");
  endtask

  // tests, one process each

  bit test_started = 1'b0;
  bit test_finished = 1'b0;

  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "fft_sizes" || test_name == "ifft_sizes" || test_name == "cmul" || test_name == "pulse"
        || test_name == "table_reload") begin
      test_cases(test_name, "", test_name == "ifft_sizes" ? 10 : 0, test_name == "ifft_sizes" ? 10 : 0);
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "fir_corr") begin
      test_cases("fir", "corr", 5, 5);
      run_case("filter_edges");
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "flow_control") begin
      test_flow_control();
      test_unload_order();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "errors") begin
      test_errors();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_core") begin
      test_reset_core();
      test_reset_short();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_lite") begin
      test_reset_lite();
      test_finished = 1'b1;
    end
  end

  // main

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("lite_phase=%d", lite_phase)) lite_phase = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    random_state = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0) random_state = 1;
    $display("test %s, seed %0d, lite_phase %0d, clk period %0.3f ns", test_name, seed, lite_phase, period_ns);
    case (test_name)
      "workload", "pulse": watchdog_limit = 200000;
      "fft_sizes", "ifft_sizes", "table_reload", "errors": watchdog_limit = 100000;
      "fir_corr": watchdog_limit = 250000;
      "cmul": watchdog_limit = 50000;
      "flow_control", "reset_lite": watchdog_limit = 150000;
      "reset_core": watchdog_limit = 250000;
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    clocks_running = 1'b1;

    reset_both();
    check_reset_values();
    test_started = 1'b1;
    wait (test_finished);

    if (!failed) begin
      $display("test %s done at cycle %0d", test_name, cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
