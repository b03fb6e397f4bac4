// Self-checking top-level testbench of circle_lde against the reference model's vectors

module circle_lde_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_CONFIG = 12'h008;
  localparam logic [11:0] ADDR_COUNT = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_ERROR = 12'h014;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h018;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h01C;
  localparam logic [31:0] ID_VALUE = 32'h4C44_4531;

  localparam logic [4:0] ERROR_NONE = 5'h00;
  localparam logic [4:0] ERROR_SIZE = 5'h01;
  localparam logic [4:0] ERROR_EARLY_LAST = 5'h02;
  localparam logic [4:0] ERROR_MISSING_LAST = 5'h04;
  localparam logic [4:0] ERROR_NONCANONICAL = 5'h08;
  localparam logic [4:0] ERROR_CORE_RESET = 5'h10;

  localparam int NEVER = 1 << 30;
  localparam int ANY = -1;

  // Bad-beat kinds
  localparam int BAD_NONE = 0;
  localparam int BAD_EARLY_LAST = 1;
  localparam int BAD_MISSING_LAST = 2;
  localparam int BAD_BIT31 = 3;
  localparam int BAD_ALL_ONES = 4;
  localparam int BAD_EARLY_BIT31 = 5;
  localparam int BAD_MISSING_ALL_ONES = 6;

  // Ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [255:0] s_axis_tdata = '0;
  logic s_axis_tlast = 1'b0;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic [255:0] m_axis_tdata;
  logic m_axis_tlast;
  logic apb_pclk = 1'b0;
  logic apb_presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [2:0] apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq_done;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  circle_lde dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_pprot     (apb_pprot),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq_done      (irq_done),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run control
  string test_name = "sizes";
  int seed = 1;
  bit failed = 1'b0;
  bit monitors_on = 1'b0;

  function automatic void fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("[%0t ps] %s", $time, message);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // Clocks
  // The APB clock runs 0.04% slow against 10 ns and starts at an odd phase, so its phase against core_clk
  // sweeps the whole core period every few microseconds.
  int core_period_ps = 889;
  int apb_period_ps = 10004;
  int apb_phase_ps = 3217;
  realtime core_rise_time = 0.0;
  realtime apb_rise_time = 0.0;

  function automatic real core_period_ns();
    return real'(core_period_ps) / 1000.0;
  endfunction

  function automatic real apb_period_ns();
    return real'(apb_period_ps) / 1000.0;
  endfunction

  initial begin : core_clock
    real period_ns;
    int high_ps;
    if ($value$plusargs("period_ns=%f", period_ns)) core_period_ps = int'(period_ns * 1000.0);
    high_ps = core_period_ps / 2;
    forever begin
      #(real'(core_period_ps - high_ps) / 1000.0);
      core_clk = 1'b1;
      core_rise_time = $realtime;
      #(real'(high_ps) / 1000.0);
      core_clk = 1'b0;
    end
  end

  initial begin : apb_clock
    #(real'(apb_phase_ps) / 1000.0);
    forever begin
      apb_pclk = 1'b1;
      apb_rise_time = $realtime;
      #(real'(apb_period_ps / 2) / 1000.0);
      apb_pclk = 1'b0;
      #(real'(apb_period_ps - apb_period_ps / 2) / 1000.0);
    end
  end

  // Test vectors
  logic [255:0] twiddle_words [0:767];
  logic [255:0] input_words [0:1023];
  logic [255:0] output_words [0:2047];
  int case_log_size = 0;
  int case_columns = 0;

  function automatic int beats_in(int log_size);
    return 1 << (log_size - 3);
  endfunction

  function automatic int beats_out(int log_size);
    return 1 << (log_size - 2);
  endfunction

  function automatic int load_beats(int log_size);
    return 3 * (1 << (log_size - 3));
  endfunction

  // Request processes: each long sequence below is run by one process on request, so that the simulator
  // compiles it once instead of at every call
  int case_request = 0;

  task automatic read_case(input int log_size);
    if (case_log_size == log_size) return;
    case_request = log_size;
    wait (case_request == 0);
  endtask

  initial forever begin
    wait (case_request != 0);
    read_case_body(case_request);
    case_request = 0;
  end

  task automatic read_case_body(input int log_size);
    string prefix;
    prefix = $sformatf("tests/cases/n%02d", log_size);
    foreach (twiddle_words[i]) twiddle_words[i] = '0;
    foreach (input_words[i]) input_words[i] = '0;
    foreach (output_words[i]) output_words[i] = '0;
    $readmemh({prefix, "_twiddles.hex"}, twiddle_words);
    $readmemh({prefix, "_input.hex"}, input_words);
    $readmemh({prefix, "_output.hex"}, output_words);
    case_log_size = log_size;
    case_columns = (log_size == 11) ? 4 : 2;

    // An unread or short file leaves zero words behind
    if (twiddle_words[load_beats(log_size) - 1] == '0
        || input_words[case_columns * beats_in(log_size) - 1] == '0
        || output_words[case_columns * beats_out(log_size) - 1] == '0)
      fail($sformatf("test vectors %s_*.hex missing or short", prefix));
  endtask

  // Source, sink and job state, used by the core-side process
  logic [255:0] source_data [$];
  bit source_last [$];
  int source_wait [$];
  int source_gap_percent = 0;
  int source_gap_max = 4;
  int source_gap_left = 0;
  bit source_hold = 1'b0;
  bit source_flush = 1'b0;
  int source_accepted = 0;

  logic [255:0] expect_data [$];
  bit expect_last [$];
  int expect_column [$];
  int expect_beat [$];
  int sink_ready_percent = 100;
  int sink_run_max = 8;
  int sink_run_left = 0;
  bit sink_run_ready = 1'b1;
  bit sink_block = 1'b0;
  int sink_beats = 0;
  int sink_flushed = 0;
  longint column_end_cycle [$];
  realtime column_end_time [$];
  int trigger_beat [$];
  int trigger_delay [$];
  int trigger_length [$];
  longint window_start [$];
  longint window_end [$];
  longint stall_age = -1;

  bit job_open = 1'b0;
  int tail_in_stall = 0;

  // Reset bookkeeping in edges since each reset pin last fell and rose
  longint core_cycle = 0;
  longint apb_cycle = 0;
  int core_fall_edges = 0;
  int core_rise_edges = NEVER;
  int apb_fall_edges = 0;
  int apb_rise_edges = NEVER;
  int core_quiet_edges = 0;
  bit apb_reset_to_core = 1'b0;
  int core_edges_after_apb = 0;
  bit core_blocked_before = 1'b1;
  bit apb_blocked = 1'b1;
  int apb_reset_count = 0;
  int irq_rises = 0;
  bit apb_reset_acted = 1'b0;
  bit irq_before = 1'b0;

  always @(negedge core_rst_n) core_fall_edges = 0;
  always @(posedge core_rst_n) core_rise_edges = 0;

  always @(negedge apb_presetn) begin
    apb_fall_edges = 0;
    apb_reset_count++;
  end

  always @(posedge apb_presetn) apb_rise_edges = 0;

  // Vector queues
  function automatic void queue_beat(logic [255:0] data, bit last, int wait_stall = -1);
    source_data.push_back(data);
    source_last.push_back(last);
    source_wait.push_back(wait_stall);
  endfunction

  function automatic logic [255:0] spoil_word(logic [255:0] data, int kind);
    int lane;
    lane = random_range(0, 7);
    if (kind == BAD_BIT31 || kind == BAD_EARLY_BIT31) data[32 * lane + 31] = 1'b1;
    if (kind == BAD_ALL_ONES || kind == BAD_MISSING_ALL_ONES) data[32 * lane +: 32] = 32'h7FFF_FFFF;
    return data;
  endfunction

  function automatic void queue_twiddles(int bad_beat = -1, int bad_kind = BAD_NONE);
    int count;
    logic [255:0] data;
    bit last;
    count = load_beats(case_log_size);
    for (int beat = 0; beat < count; beat++) begin
      data = twiddle_words[beat];
      last = (beat == count - 1);
      if (beat == bad_beat) begin
        if (bad_kind == BAD_EARLY_LAST || bad_kind == BAD_EARLY_BIT31) last = 1'b1;
        if (bad_kind == BAD_MISSING_LAST || bad_kind == BAD_MISSING_ALL_ONES) last = 1'b0;
        data = spoil_word(data, bad_kind);
      end
      queue_beat(data, last);
    end
  endfunction

  function automatic void queue_column(int column, int bad_beat = -1, int bad_kind = BAD_NONE,
                                       int tail = 0, int tail_wait = -1);
    int count;
    logic [255:0] data;
    bit last;
    count = beats_in(case_log_size);
    for (int beat = 0; beat < count; beat++) begin
      data = input_words[(column % case_columns) * count + beat];
      last = (beat == count - 1);
      if (beat == bad_beat) begin
        if (bad_kind == BAD_EARLY_LAST || bad_kind == BAD_EARLY_BIT31) last = 1'b1;
        if (bad_kind == BAD_MISSING_LAST || bad_kind == BAD_MISSING_ALL_ONES) last = 1'b0;
        data = spoil_word(data, bad_kind);
      end
      queue_beat(data, last, (beat >= count - tail) ? tail_wait : -1);
    end
  endfunction

  function automatic void expect_output(int column);
    int count;
    count = beats_out(case_log_size);
    for (int beat = 0; beat < count; beat++) begin
      expect_data.push_back(output_words[(column % case_columns) * count + beat]);
      expect_last.push_back(beat == count - 1);
      expect_column.push_back(column);
      expect_beat.push_back(beat);
    end
  endfunction

  function automatic void add_stall(int beat, int delay, int length);
    trigger_beat.push_back(beat);
    trigger_delay.push_back(delay);
    trigger_length.push_back(length);
  endfunction

  function automatic void clear_stalls();
    trigger_beat.delete();
    trigger_delay.delete();
    trigger_length.delete();
    window_start.delete();
    window_end.delete();
  endfunction

  function automatic void check_output_beat();
    logic [255:0] expected;
    if (expect_data.size() == 0)
      fail($sformatf("unexpected output beat %0d of the job: got %h tlast %b", sink_beats, m_axis_tdata,
                     m_axis_tlast));
    expected = expect_data.pop_front();
    if (m_axis_tdata !== expected || m_axis_tlast !== expect_last[0])
      fail($sformatf("output beat %0d of the job (column %0d, beat %0d, coset %0d): expected %h tlast %b, got %h tlast %b",
                     sink_beats, expect_column[0], expect_beat[0],
                     expect_beat[0] >= beats_out(case_log_size) / 2, expected, expect_last[0], m_axis_tdata,
                     m_axis_tlast));
    if (expect_last[0]) begin
      column_end_cycle.push_back(core_cycle);
      column_end_time.push_back($realtime);
    end
    void'(expect_last.pop_front());
    void'(expect_column.pop_front());
    void'(expect_beat.pop_front());
  endfunction

  // Core-side stimulus and checks
  logic [255:0] held_data;
  bit held_last;
  bit held_pending = 1'b0;
  bit reset_acted = 1'b0;

  always @(posedge core_clk) begin : core_side
    bit blocked;
    bit input_accept;
    bit output_accept;
    bit forced_low;
    bit ready_next;

    core_cycle++;
    if (core_fall_edges < NEVER) core_fall_edges++;
    if (core_rise_edges < NEVER) core_rise_edges++;
    if (apb_reset_to_core) core_edges_after_apb++;
    else core_edges_after_apb = 0;
    if (!core_rst_n || !apb_presetn) core_quiet_edges = 0;
    else if (core_quiet_edges < NEVER) core_quiet_edges++;

    // The port flops see a reset three edges after the pin falls and let go three edges after it rises
    blocked = (core_fall_edges >= 4 && (!core_rst_n || core_rise_edges <= 3))
              || (apb_reset_to_core && core_edges_after_apb >= 5);
    if (blocked && !core_blocked_before) begin
      sink_flushed = sink_flushed + expect_data.size();
      expect_data.delete();
      expect_last.delete();
      expect_column.delete();
      expect_beat.delete();
      job_open = 1'b0;
    end
    core_blocked_before = blocked;
    if (blocked) reset_acted = 1'b1;
    if (blocked && s_axis_tready) fail("s_axis_tready high at an edge at which the core logic is in reset");
    if (blocked && m_axis_tvalid) fail("m_axis_tvalid high at an edge at which the core logic is in reset");

    // Input handshake
    // Before the power-up reset has acted a netlist's ports may hold anything, so no handshake is judged then
    input_accept = reset_acted && s_axis_tvalid && s_axis_tready;
    if (input_accept) begin
      if (!job_open) fail("s_axis beat accepted outside a job");
      void'(source_data.pop_front());
      void'(source_last.pop_front());
      void'(source_wait.pop_front());
      source_accepted++;
      if (stall_age >= 0 && m_axis_tvalid) tail_in_stall++;
    end
    if (monitors_on && !job_open && s_axis_tready) fail("s_axis_tready high outside a job");

    // Output handshake and AXI stability
    output_accept = reset_acted && m_axis_tvalid && m_axis_tready;
    if (held_pending && core_quiet_edges > 100) begin
      if (!m_axis_tvalid) fail("m_axis_tvalid fell before its beat was accepted");
      if (m_axis_tdata !== held_data || m_axis_tlast !== held_last)
        fail("m_axis_tdata or m_axis_tlast changed while the beat waited for m_axis_tready");
    end
    held_pending = reset_acted && m_axis_tvalid && !m_axis_tready;
    held_data = m_axis_tdata;
    held_last = m_axis_tlast;
    if (output_accept) begin
      check_output_beat();
      while (trigger_beat.size() > 0 && trigger_beat[0] <= sink_beats) begin
        window_start.push_back(core_cycle + trigger_delay[0]);
        window_end.push_back(core_cycle + trigger_delay[0] + trigger_length[0]);
        void'(trigger_beat.pop_front());
        void'(trigger_delay.pop_front());
        void'(trigger_length.pop_front());
      end
      sink_beats++;
    end

    // Forced stall windows
    forced_low = sink_block;
    stall_age = -1;
    for (int i = 0; i < window_start.size(); i++) begin
      if (core_cycle >= window_start[i] && core_cycle < window_end[i]) begin
        forced_low = 1'b1;
        if (core_cycle - window_start[i] > stall_age) stall_age = core_cycle - window_start[i];
      end
    end
    while (window_end.size() > 0 && window_end[0] <= core_cycle) begin
      void'(window_start.pop_front());
      void'(window_end.pop_front());
    end

    // Sink ready
    if (forced_low) ready_next = 1'b0;
    else if (sink_ready_percent >= 100) ready_next = 1'b1;
    else begin
      if (sink_run_left == 0) begin
        sink_run_ready = random_range(0, 99) < sink_ready_percent;
        sink_run_left = random_range(1, sink_run_max);
      end
      sink_run_left--;
      ready_next = sink_run_ready;
    end
    m_axis_tready <= ready_next;

    // Source
    if (source_flush) begin
      source_data.delete();
      source_last.delete();
      source_wait.delete();
      source_flush = 1'b0;
      source_gap_left = 0;
      s_axis_tvalid <= 1'b0;
    end
    else if (!(s_axis_tvalid && !input_accept)) begin
      if (input_accept && source_gap_percent > 0 && random_range(0, 99) < source_gap_percent)
        source_gap_left = random_range(1, source_gap_max);
      if (source_gap_left > 0) begin
        source_gap_left--;
        s_axis_tvalid <= 1'b0;
      end
      else if (!source_hold && source_data.size() > 0 && (source_wait[0] < 0 || stall_age >= source_wait[0])) begin
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= source_data[0];
        s_axis_tlast <= source_last[0];
      end
      else begin
        s_axis_tvalid <= 1'b0;
        s_axis_tdata <= {8{$urandom}};
        s_axis_tlast <= 1'($urandom);
      end
    end
  end

  // APB-side checks
  always @(posedge apb_pclk) begin : apb_side
    apb_cycle++;
    if (apb_fall_edges < NEVER) apb_fall_edges++;
    if (apb_rise_edges < NEVER) apb_rise_edges++;
    apb_blocked = apb_fall_edges >= 4 && (!apb_presetn || apb_rise_edges <= 3);
    if (apb_blocked && apb_pready) fail("apb_pready high at an edge at which the APB logic is in reset");
    if (apb_blocked && apb_fall_edges >= 5 && irq_done) fail("irq_done high while the APB logic is in reset");
    if (apb_fall_edges == 4) apb_reset_to_core = 1'b1;
    if (apb_presetn && apb_rise_edges >= 3 && apb_fall_edges > 4) apb_reset_to_core = 1'b0;
    if (apb_blocked) apb_reset_acted = 1'b1;
    if (apb_reset_acted && !apb_blocked && irq_done && !irq_before) irq_rises++;
    irq_before = irq_done;
  end

  // Watchdog
  initial begin : watchdog
    real limit_us;
    limit_us = 4000.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, limit_us));
  end

  // Waits
  task automatic core_edges(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic apb_edges(input int count);
    repeat (count) @(posedge apb_pclk);
  endtask

  // Reset pins change only away from both clocks' edges, so that edge counts are unambiguous
  task automatic quiet_moment();
    forever begin
      if ($realtime - core_rise_time > 0.1 && $realtime - core_rise_time < core_period_ns() - 0.1
          && $realtime - apb_rise_time > 0.1 && $realtime - apb_rise_time < apb_period_ns() - 0.1)
        return;
      #0.05;
    end
  endtask

  task automatic pulse_core_reset(input real length_ns);
    quiet_moment();
    core_rst_n = 1'b0;
    #(length_ns);
    quiet_moment();
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(input real length_ns);
    quiet_moment();
    apb_presetn = 1'b0;
    #(length_ns);
    quiet_moment();
    apb_presetn = 1'b1;
  endtask

  // The specification's minimum low times: five APB periods for core_rst_n, two for apb_presetn
  function automatic real minimum_core_reset_ns();
    return 5.0 * apb_period_ns() + 0.01;
  endfunction

  function automatic real minimum_apb_reset_ns();
    return 2.0 * apb_period_ns() + 0.01;
  endfunction

  // APB master, driving 1 ns after the clock edge. One server process makes every access, so that the access
  // sequence is compiled once rather than at each call.
  localparam real APB_DRIVE_NS = 1.0;

  function automatic string access_name(bit write);
    if (write) return "write";
    return "read";
  endfunction

  bit apb_request = 1'b0;
  bit request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [3:0] request_strobe;
  bit request_align;
  int request_waits;
  bit request_check = 1'b0;
  bit request_expect_error;
  bit request_hold = 1'b0;
  int response_fall_index;
  logic [31:0] response_data;
  bit response_error;
  bit response_aborted;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, input bit align, input int allowed_waits,
                              output logic [31:0] read_data, output bit slave_error, output bit aborted);
    request_write = write;
    request_address = address;
    request_data = data;
    request_strobe = strobe;
    request_align = align;
    request_waits = allowed_waits;
    request_check = 1'b0;
    request_hold = 1'b0;
    apb_request = 1'b1;
    wait (!apb_request);
    read_data = response_data;
    slave_error = response_error;
    aborted = response_aborted;
  endtask

  // A held access stays open across an APB reset, and response_fall_index gives the edge after the reset's fall at
  // which it completed
  initial begin : apb_server
    int waits;
    int resets_before;
    forever begin
      wait (apb_request);
      resets_before = apb_reset_count;
      response_fall_index = 0;
      response_aborted = 1'b0;
      response_data = '0;
      response_error = 1'b0;
      if (request_align) begin
        @(posedge apb_pclk);
        #(APB_DRIVE_NS);
      end
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = request_write;
      apb_paddr = request_address;
      apb_pwdata = request_write ? request_data : $urandom;
      apb_pstrb = request_write ? request_strobe : 4'b0000;
      apb_pprot = 3'($urandom);
      @(posedge apb_pclk);
      if (apb_reset_count != resets_before) response_fall_index++;
      #(APB_DRIVE_NS);
      apb_penable = 1'b1;
      waits = 0;
      forever begin
        @(posedge apb_pclk);
        if (apb_reset_count != resets_before) response_fall_index++;
        if (apb_pready) break;
        if (apb_reset_count != resets_before && !request_hold) begin
          response_aborted = 1'b1;
          break;
        end
        waits++;
        if (waits > request_waits)
          fail($sformatf("APB %s of 0x%03h: no apb_pready after %0d wait states", access_name(request_write),
                         request_address, waits));
      end
      if (!response_aborted) begin
        if (request_waits == 1 && waits != 1 && !request_hold)
          fail($sformatf("APB %s of 0x%03h took %0d wait states, the specification gives exactly one",
                         access_name(request_write), request_address, waits));
        response_data = apb_prdata;
        response_error = apb_pslverr;
        if (request_check && response_error !== request_expect_error)
          fail($sformatf("APB %s 0x%03h (data 0x%08h, strobe %b): PSLVERR %b, expected %b",
                         request_write ? "write to" : "read of ", request_address, request_data, request_strobe,
                         response_error, request_expect_error));
      end
      #(APB_DRIVE_NS);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = 12'($urandom);
      apb_pwdata = $urandom;
      apb_pstrb = 4'($urandom);
      apb_request = 1'b0;
    end
  end

  task automatic apb_held_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                   output logic [31:0] read_data, output bit slave_error, output int fall_index);
    request_write = write;
    request_address = address;
    request_data = data;
    request_strobe = 4'hF;
    request_align = 1'b1;
    request_waits = 20;
    request_check = 1'b0;
    request_hold = 1'b1;
    apb_request = 1'b1;
    wait (!apb_request);
    read_data = response_data;
    slave_error = response_error;
    fall_index = response_fall_index;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                           input bit expect_error = 1'b0);
    request_write = 1'b1;
    request_address = address;
    request_data = data;
    request_strobe = strobe;
    request_align = 1'b1;
    request_waits = 1;
    request_check = 1'b1;
    request_expect_error = expect_error;
    request_hold = 1'b0;
    apb_request = 1'b1;
    wait (!apb_request);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    request_write = 1'b0;
    request_address = address;
    request_data = '0;
    request_strobe = 4'h0;
    request_align = 1'b1;
    request_waits = 1;
    request_check = 1'b1;
    request_expect_error = expect_error;
    request_hold = 1'b0;
    apb_request = 1'b1;
    wait (!apb_request);
    data = response_data;
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_read(ADDR_STATUS, status);
  endtask

  // Wait until the APB side sees the core out of reset
  task automatic wait_core_ready(input string what);
    logic [31:0] status;
    for (int attempt = 0; attempt < 200; attempt++) begin
      read_status(status);
      if (status[1]) return;
    end
    fail($sformatf("%s: STATUS.CORE_READY never set", what));
  endtask

  // Jobs
  function automatic void open_job();
    source_accepted = 0;
    sink_beats = 0;
    sink_flushed = 0;
    column_end_cycle.delete();
    column_end_time.delete();
    job_open = 1'b1;
  endfunction

  task automatic configure(input bit load, input int log_size, input int count);
    apb_write(ADDR_CONFIG, {23'd0, load, 4'd0, 4'(log_size)});
    if (!load) apb_write(ADDR_COUNT, 32'(count));
  endtask

  task automatic start_job(input bit load, input int log_size, input int count);
    configure(load, log_size, count);
    open_job();
    apb_write(ADDR_CONTROL, 32'h1);
  endtask

  function automatic int job_timeout_ns(int log_size, int columns);
    int column_ns;
    column_ns = 3 * log_size * (beats_in(log_size) + 16) * core_period_ps / 1000;
    return 20000 + 8 * columns * column_ns;
  endfunction

  task automatic wait_done(input int timeout_ns, input string what);
    realtime limit;
    limit = $realtime + timeout_ns;
    while (irq_done !== 1'b1) begin
      @(posedge apb_pclk);
      if ($realtime > limit) fail($sformatf("%s: no irq_done within %0d ns", what, timeout_ns));
    end
  endtask

  task automatic flush_source();
    source_flush = 1'b1;
    core_edges(2);
  endtask

  // Check a job's outcome once irq_done is seen, then clear the interrupt
  bit finish_request = 1'b0;
  logic [4:0] finish_error;
  int finish_columns;
  int finish_table;
  int finish_accepted;
  // A bad beat may be followed by one more accepted beat, taken at the next edge and discarded
  int accepted_slack = 0;
  string finish_what;

  task automatic finish_job(input logic [4:0] error, input int columns, input int table_log_size,
                            input int accepted, input string what);
    finish_error = error;
    finish_columns = columns;
    finish_table = table_log_size;
    finish_accepted = accepted;
    finish_what = what;
    finish_request = 1'b1;
    wait (!finish_request);
  endtask

  initial forever begin
    wait (finish_request);
    finish_job_body(finish_error, finish_columns, finish_table, finish_accepted, finish_what);
    finish_request = 1'b0;
  end

  task automatic finish_job_body(input logic [4:0] error, input int columns, input int table_log_size,
                                 input int accepted, input string what);
    logic [31:0] value;
    read_status(value);
    if (value[0]) fail($sformatf("%s: STATUS.BUSY still set after irq_done", what));
    if (!value[1] && error != ERROR_CORE_RESET) fail($sformatf("%s: STATUS.CORE_READY clear after the job", what));
    if (value[7:4] != 4'(table_log_size))
      fail($sformatf("%s: STATUS.TABLE_LOG_SIZE %0d, expected %0d", what, value[7:4], table_log_size));
    if (columns != ANY && value[31:16] != 16'(columns))
      fail($sformatf("%s: STATUS.COLUMNS %0d, expected %0d", what, value[31:16], columns));
    apb_read(ADDR_ERROR, value);
    if (value != {27'd0, error}) fail($sformatf("%s: ERROR 0x%02h, expected 0x%02h", what, value, error));
    apb_expect(ADDR_IRQ_STATUS, 32'h1, {what, ": IRQ_STATUS after the job"});
    apb_write(ADDR_IRQ_STATUS, 32'h1);
    apb_expect(ADDR_IRQ_STATUS, 32'h0, {what, ": IRQ_STATUS after the clear"});
    if (irq_done !== 1'b0) fail($sformatf("%s: irq_done still high after IRQ_STATUS.DONE was cleared", what));
    if (expect_data.size() != 0)
      fail($sformatf("%s: the job ended with %0d output beats still expected", what, expect_data.size()));
    if (accepted != ANY && (source_accepted < accepted || source_accepted > accepted + accepted_slack))
      fail($sformatf("%s: %0d input beats accepted, expected %0d to %0d", what, source_accepted, accepted,
                     accepted + accepted_slack));
    accepted_slack = 0;
    job_open = 1'b0;
    flush_source();
  endtask

  bit load_request = 1'b0;
  int load_log_size;
  string load_what;

  task automatic run_load(input int log_size, input string what = "twiddle load");
    load_log_size = log_size;
    load_what = what;
    load_request = 1'b1;
    wait (!load_request);
  endtask

  initial forever begin
    wait (load_request);
    run_load_body(load_log_size, load_what);
    load_request = 1'b0;
  end

  task automatic run_load_body(input int log_size, input string what);
    read_case(log_size);
    queue_twiddles();
    start_job(1'b1, log_size, 0);
    wait_done(job_timeout_ns(log_size, 1), what);
    finish_job(ERROR_NONE, 0, log_size, load_beats(log_size), $sformatf("%s n=%0d", what, log_size));
  endtask

  // A column job of count columns starting at vector column first; a guard beat checks that no extra beat is taken
  bit columns_request = 1'b0;
  int columns_log_size;
  int columns_count;
  int columns_first;
  string columns_what;

  task automatic run_columns(input int log_size, input int count, input int first = 0,
                             input string what = "column job");
    columns_log_size = log_size;
    columns_count = count;
    columns_first = first;
    columns_what = what;
    columns_request = 1'b1;
    wait (!columns_request);
  endtask

  initial forever begin
    wait (columns_request);
    run_columns_body(columns_log_size, columns_count, columns_first, columns_what);
    columns_request = 1'b0;
  end

  task automatic run_columns_body(input int log_size, input int count, input int first, input string what);
    read_case(log_size);
    for (int column = 0; column < count; column++) begin
      queue_column(first + column);
      expect_output(first + column);
    end
    queue_beat(input_words[0], 1'b1);
    start_job(1'b0, log_size, count);
    wait_done(job_timeout_ns(log_size, count), what);
    finish_job(ERROR_NONE, count, log_size, count * beats_in(log_size),
               $sformatf("%s n=%0d count=%0d", what, log_size, count));
  endtask

  // Power-up: both resets low from time zero, then released
  task automatic power_up(input real length_ns = 60.0);
    #(length_ns);
    quiet_moment();
    apb_presetn = 1'b1;
    #(3.3);
    quiet_moment();
    core_rst_n = 1'b1;
    core_edges(6);
    monitors_on = 1'b1;
    sink_ready_percent = 100;
    wait_core_ready("power-up");
  endtask

  task automatic enable_irq();
    apb_write(ADDR_IRQ_ENABLE, 32'h1);
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // sizes: every size with a twiddle reload in between, back to the smallest after the largest
  // A constant column extends to the same constant everywhere; zero makes every subtraction wrap through p
  task automatic run_constant_columns(input int log_size);
    logic [255:0] zero_word;
    logic [255:0] top_word;
    int count_in;
    int count_out;
    zero_word = '0;
    top_word = {8{32'h7FFF_FFFE}};
    count_in = beats_in(log_size);
    count_out = beats_out(log_size);
    for (int column = 0; column < 2; column++) begin
      for (int beat = 0; beat < count_in; beat++) queue_beat(column == 0 ? zero_word : top_word, beat == count_in - 1);
      for (int beat = 0; beat < count_out; beat++) begin
        expect_data.push_back(column == 0 ? zero_word : top_word);
        expect_last.push_back(beat == count_out - 1);
        expect_column.push_back(column);
        expect_beat.push_back(beat);
      end
    end
    start_job(1'b0, log_size, 2);
    wait_done(job_timeout_ns(log_size, 2), "constant columns");
    finish_job(ERROR_NONE, 2, log_size, 2 * count_in, $sformatf("constant columns n=%0d", log_size));
  endtask

  task automatic test_sizes();
    enable_irq();
    for (int log_size = 4; log_size <= 11; log_size++) begin
      run_load(log_size);
      run_columns(log_size, (log_size == 11) ? 4 : 2);
      run_constant_columns(log_size);
      $display("size n=%0d: %0d columns and two constant ones bit-exact on both cosets", log_size,
               (log_size == 11) ? 4 : 2);
    end
    run_load(4);
    run_columns(4, 2);
    $display("size n=4 after n=11: bit-exact");
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // workload: 2^11 columns back to back, then a started job waiting for data, then no job
  task automatic test_workload();
    longint worst;
    realtime window_begin;
    enable_irq();
    run_load(11);

    read_case(11);
    for (int column = 0; column < 4; column++) begin
      queue_column(column);
      expect_output(column);
    end
    start_job(1'b0, 11, 4);
    wait_done(job_timeout_ns(11, 4), "workload");
    if (column_end_cycle.size() != 4) fail("workload: four column ends expected");
    worst = 0;
    for (int column = 1; column < 4; column++) begin
      $display("column %0d ends %0d cycles after column %0d", column,
               column_end_cycle[column] - column_end_cycle[column - 1], column - 1);
      if (column_end_cycle[column] - column_end_cycle[column - 1] > worst)
        worst = column_end_cycle[column] - column_end_cycle[column - 1];
    end
    $display("FIGURE column_cycles %0d", worst);
    $display("FIGURE units 4");
    $display("FIGURE busy_start_ns %0d", longint'(column_end_time[1]));
    $display("FIGURE busy_end_ns %0d", longint'(column_end_time[3]));
    finish_job(ERROR_NONE, 4, 11, 4 * beats_in(11), "workload");

    // A started job that waits for its second column
    queue_column(0);
    expect_output(0);
    expect_output(1);
    start_job(1'b0, 11, 2);
    while (column_end_time.size() == 0) core_edges(64);
    #200;
    window_begin = $realtime;
    $display("FIGURE wait_start_ns %0d", longint'(window_begin));
    #2500;
    $display("FIGURE wait_end_ns %0d", longint'($realtime));
    queue_column(1);
    wait_done(job_timeout_ns(11, 2), "waiting job");
    finish_job(ERROR_NONE, 2, 11, 2 * beats_in(11), "waiting job");

    // No job
    #200;
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    #2500;
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // stalls: random backpressure and gaps, the forward-FFT boundary, the next column's tail during a stall
  task automatic random_traffic(input int log_size, input int count);
    source_gap_percent = random_range(10, 60);
    source_gap_max = random_range(1, 12);
    sink_ready_percent = random_range(25, 90);
    sink_run_max = random_range(1, 40);
    $display("random traffic n=%0d count=%0d: source gaps %0d%% up to %0d, sink ready %0d%% in runs up to %0d",
             log_size, count, source_gap_percent, source_gap_max, sink_ready_percent, sink_run_max);
    run_load(log_size);
    run_columns(log_size, count, random_range(0, 3));
    source_gap_percent = 0;
    sink_ready_percent = 100;
  endtask

  // Output stalls that start 0 to N/8 - 1 beats before coset 0's last beat. The egress fills and the datapath
  // stops at a point that moves across the end of the first forward FFT and the start of the second.
  task automatic boundary_stalls(input int log_size);
    int count;
    int coset_beats;
    read_case(log_size);
    run_load(log_size);
    coset_beats = beats_in(log_size);
    count = 2 * coset_beats;
    for (int column = 0; column < count; column++) begin
      queue_column(column);
      expect_output(column);
      add_stall(column * beats_out(log_size) + coset_beats - 1 - column % coset_beats, column / coset_beats, 60);
    end
    queue_beat(input_words[0], 1'b1);
    start_job(1'b0, log_size, count);
    wait_done(job_timeout_ns(log_size, 2 * count), "boundary stalls");
    finish_job(ERROR_NONE, count, log_size, count * beats_in(log_size),
               $sformatf("boundary stalls n=%0d", log_size));
    clear_stalls();
    $display("forward-FFT boundary stalls n=%0d: %0d columns bit-exact", log_size, count);
  endtask

  // The output stops one beat before coset 0's last beat for longer than the second forward FFT, so the egress
  // fills during that transform's last layer. The next column's last beats are held back until the stall is old,
  // so they are written into C while the datapath is stopped.
  task automatic tail_during_stall(input int log_size);
    int count;
    int length;
    int tail;
    int wait_cycles;
    read_case(log_size);
    run_load(log_size);
    count = 6;
    length = 2 * log_size * (beats_in(log_size) + 16) + 60;
    tail = (beats_in(log_size) + 1) / 2;
    for (int column = 0; column < count; column++) begin
      wait_cycles = (column == 0) ? -1 : length - 10 - (column - 1) * length / 8;
      queue_column(column, -1, BAD_NONE, (column == 0) ? 0 : tail, wait_cycles);
      expect_output(column);
      if (column < count - 1) add_stall(column * beats_out(log_size) + beats_in(log_size) - 2, 0, length);
    end
    tail_in_stall = 0;
    start_job(1'b0, log_size, count);
    wait_done(job_timeout_ns(log_size, 4 * count), "tail during stall");
    finish_job(ERROR_NONE, count, log_size, count * beats_in(log_size),
               $sformatf("tail during stall n=%0d", log_size));
    clear_stalls();
    if (tail_in_stall == 0) fail($sformatf("tail during stall n=%0d: no input beat was taken during a stall", log_size));
    $display("next column's tail during an output stall n=%0d: %0d beats taken while m_axis was stalled, %0d columns bit-exact",
             log_size, tail_in_stall, count);
  endtask

  task automatic test_stalls();
    enable_irq();
    random_traffic(4, 6);
    random_traffic(5, 4);
    random_traffic(6 + seed % 2, 3);
    random_traffic(8 + seed % 2, 2);
    random_traffic(11 - seed % 2, 2);
    boundary_stalls(6);
    boundary_stalls(7);
    tail_during_stall(5);
    tail_during_stall(7);
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // stall_sweep: at N = 16 output stalls of three lengths start at every cycle offset of a column
  task automatic test_stall_sweep();
    longint period;
    enable_irq();
    run_load(4);

    // Column period without stalls
    for (int column = 0; column < 4; column++) begin
      queue_column(column);
      expect_output(column);
    end
    start_job(1'b0, 4, 4);
    wait_done(job_timeout_ns(4, 4), "sweep reference");
    period = 0;
    for (int column = 1; column < 4; column++)
      if (column_end_cycle[column] - column_end_cycle[column - 1] > period)
        period = column_end_cycle[column] - column_end_cycle[column - 1];
    finish_job(ERROR_NONE, 4, 4, 4 * beats_in(4), "sweep reference");
    $display("N = 16 column period %0d cycles back to back", period);

    stall_sweep(period, 300, "stalls long enough to stop the datapath");
    stall_sweep(period, 50, "50-cycle stalls");
    stall_sweep(period, 13, "13-cycle stalls");
  endtask

  // One stall per column, offset by one more cycle for each column from the previous column's last beat
  task automatic stall_sweep(input longint period, input int length, input string what);
    int count;
    count = int'(period) + length + 2;
    for (int column = 0; column < count; column++) begin
      queue_column(column);
      expect_output(column);
      if (column > 0) add_stall(column * beats_out(4) - 1, column - 1, length);
    end
    queue_beat(input_words[0], 1'b1);
    start_job(1'b0, 4, count);
    wait_done(job_timeout_ns(4, count * (length + 200) / 100), what);
    finish_job(ERROR_NONE, count, 4, count * beats_in(4), what);
    clear_stalls();
    $display("N = 16 %s at offsets 0 to %0d: %0d columns bit-exact", what, count - 2, count);
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // apb: registers, access rules and every job outcome
  task automatic error_job(input int log_size, input int count, input int bad_column, input int bad_beat,
                           input int bad_kind, input logic [4:0] error, input string what);
    int accepted;
    read_case(log_size);
    for (int column = 0; column < count; column++) begin
      queue_column(column, (column == bad_column) ? bad_beat : -1, bad_kind);
      if (column < bad_column) expect_output(column);
    end
    queue_beat(input_words[0], 1'b1);
    accepted = bad_column * beats_in(log_size) + bad_beat + 1;
    accepted_slack = 1;
    start_job(1'b0, log_size, count);
    wait_done(job_timeout_ns(log_size, count), what);
    finish_job(error, bad_column, log_size, accepted, what);
    $display("%s: %0d beats accepted, %0d columns sent", what, accepted, bad_column);
  endtask

  task automatic load_error_job(input int log_size, input int bad_beat, input int bad_kind,
                                input logic [4:0] error, input string what);
    read_case(log_size);
    queue_twiddles(bad_beat, bad_kind);
    queue_beat(input_words[0], 1'b1);
    accepted_slack = 1;
    start_job(1'b1, log_size, 0);
    wait_done(job_timeout_ns(log_size, 1), what);
    finish_job(error, 0, 0, bad_beat + 1, what);
    $display("%s: %0d beats accepted, tables empty", what, bad_beat + 1);
  endtask

  task automatic size_error_job(input int log_size, input int table_log_size, input string what);
    read_case(log_size);
    queue_column(0);
    start_job(1'b0, log_size, 1);
    wait_done(job_timeout_ns(4, 1), what);
    finish_job(ERROR_SIZE, 0, table_log_size, 0, what);
    $display("%s: no beat accepted", what);
  endtask

  task automatic expect_idle(input string what);
    logic [31:0] status;
    read_status(status);
    if (status[0]) fail($sformatf("%s: STATUS.BUSY set", what));
  endtask

  // A START written in the APB cycles right after a job end, while that end's handshake may still be finishing
  task automatic back_to_back_starts();
    int irq_mark;
    read_case(5);
    configure(1'b0, 5, 1);
    queue_column(0);
    expect_output(0);
    open_job();
    apb_write(ADDR_CONTROL, 32'h1);
    for (int job = 1; job <= 8; job++) begin
      irq_mark = irq_rises;
      wait_done(job_timeout_ns(5, 1), "back-to-back jobs");
      if (expect_data.size() != 0 || source_accepted != beats_in(5))
        fail($sformatf("back-to-back job %0d: %0d beats taken, %0d output beats missing", job - 1, source_accepted,
                       expect_data.size()));
      if (job == 8) break;
      apb_edges(job % 4);
      queue_column(job);
      expect_output(job);
      open_job();
      apb_write(ADDR_CONTROL, 32'h1);
      apb_write(ADDR_IRQ_STATUS, 32'h1);
      if (irq_rises != irq_mark + 1)
        fail($sformatf("back-to-back job %0d: %0d interrupts", job - 1, irq_rises - irq_mark));
    end
    finish_job(ERROR_NONE, 1, 5, beats_in(5), "back-to-back jobs");
    $display("apb: 8 jobs, each START written 0 to 3 APB cycles after the previous job end");
  endtask

  // A START written around the moment the APB side sees a job end is either refused, or accepted and run once
  task automatic start_at_job_end();
    logic [31:0] read_data;
    bit slave_error;
    bit aborted;
    int accepted_starts;
    accepted_starts = 0;
    read_case(5);
    configure(1'b0, 5, 1);
    for (int delay = 0; delay < 64; delay++) begin
      queue_column(delay);
      expect_output(delay);
      open_job();
      apb_write(ADDR_CONTROL, 32'h1);
      while (column_end_time.size() == 0) core_edges(1);
      core_edges(delay);
      apb_transfer(1'b1, ADDR_CONTROL, 32'h1, 4'hF, 1'b1, 1, read_data, slave_error, aborted);
      wait_done(job_timeout_ns(5, 1), "START at a job end");
      if (!slave_error) begin
        accepted_starts++;
        if (expect_data.size() != 0 || source_accepted != beats_in(5))
          fail($sformatf("START %0d cycles after the last beat was accepted before the job ended", delay));
        apb_write(ADDR_IRQ_STATUS, 32'h1);
        open_job();
        queue_column(delay + 1);
        expect_output(delay + 1);
        wait_done(job_timeout_ns(5, 1), "START at a job end");
      end
      finish_job(ERROR_NONE, 1, 5, beats_in(5), $sformatf("START %0d cycles after the last output beat", delay));
    end
    $display("apb: START written 0 to 63 cycles after a job's last output beat, %0d accepted and run once, %0d refused",
             accepted_starts, 64 - accepted_starts);
  endtask

  task automatic test_apb();
    logic [31:0] value;
    logic [31:0] status;
    logic [11:0] reserved [16];

    // Reset values
    apb_expect(ADDR_ID, ID_VALUE, "ID");
    apb_expect(ADDR_CONTROL, 32'h0, "CONTROL reset value");
    apb_expect(ADDR_CONFIG, 32'h0, "CONFIG reset value");
    apb_expect(ADDR_COUNT, 32'h0, "COUNT reset value");
    apb_expect(ADDR_STATUS, 32'h2, "STATUS reset value");
    apb_expect(ADDR_ERROR, 32'h0, "ERROR reset value");
    apb_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS reset value");
    apb_expect(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset value");
    if (irq_done !== 1'b0) fail("irq_done high after reset");
    $display("apb: reset values");

    // Read and write
    apb_write(ADDR_CONFIG, 32'hFFFF_FFFF);
    apb_expect(ADDR_CONFIG, 32'h0000_010F, "CONFIG after writing all ones");
    apb_write(ADDR_CONFIG, 32'h0000_0106);
    apb_expect(ADDR_CONFIG, 32'h0000_0106, "CONFIG");
    apb_write(ADDR_COUNT, 32'hFFFF_FFFF);
    apb_expect(ADDR_COUNT, 32'h0000_FFFF, "COUNT after writing all ones");
    apb_write(ADDR_COUNT, 32'h1234_5678);
    apb_expect(ADDR_COUNT, 32'h0000_5678, "COUNT");
    apb_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    apb_expect(ADDR_IRQ_ENABLE, 32'h1, "IRQ_ENABLE after writing all ones");
    apb_write(ADDR_IRQ_ENABLE, 32'h0);
    apb_expect(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
    apb_write(ADDR_CONTROL, 32'hFFFF_FFFE);
    apb_expect(ADDR_CONTROL, 32'h0, "CONTROL reads zero");
    expect_idle("CONTROL write without START");

    // Read-only registers ignore writes without an error
    apb_write(ADDR_ID, 32'h1234_5678);
    apb_expect(ADDR_ID, ID_VALUE, "ID after a write");
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    apb_expect(ADDR_STATUS, 32'h2, "STATUS after a write");
    apb_write(ADDR_ERROR, 32'hFFFF_FFFF);
    apb_expect(ADDR_ERROR, 32'h0, "ERROR after a write");
    $display("apb: read and write");

    // Byte strobes
    apb_write(ADDR_CONFIG, 32'h0);
    apb_write(ADDR_CONFIG, 32'h0000_0107, 4'b0001);
    apb_expect(ADDR_CONFIG, 32'h0000_0007, "CONFIG after a byte 0 write");
    apb_write(ADDR_CONFIG, 32'h0000_0100, 4'b0010);
    apb_expect(ADDR_CONFIG, 32'h0000_0107, "CONFIG after a byte 1 write");
    apb_write(ADDR_CONFIG, 32'h0000_0000, 4'b1100);
    apb_expect(ADDR_CONFIG, 32'h0000_0107, "CONFIG after a byte 2 and 3 write");
    apb_write(ADDR_CONFIG, 32'h0000_0000, 4'b0000);
    apb_expect(ADDR_CONFIG, 32'h0000_0107, "CONFIG after a write without strobes");
    apb_write(ADDR_COUNT, 32'h0000_0000);
    apb_write(ADDR_COUNT, 32'h0000_ABCD, 4'b0010);
    apb_expect(ADDR_COUNT, 32'h0000_AB00, "COUNT after a byte 1 write");
    apb_write(ADDR_COUNT, 32'hFFFF_00EF, 4'b1101);
    apb_expect(ADDR_COUNT, 32'h0000_ABEF, "COUNT after a byte 0, 2 and 3 write");
    apb_write(ADDR_IRQ_ENABLE, 32'h0000_0001, 4'b1110);
    apb_expect(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a write without byte 0");
    apb_write(ADDR_IRQ_ENABLE, 32'h0000_0001, 4'b0001);
    apb_expect(ADDR_IRQ_ENABLE, 32'h1, "IRQ_ENABLE after a byte 0 write");
    apb_write(ADDR_IRQ_ENABLE, 32'h0);
    apb_write(ADDR_CONFIG, 32'h0000_0105);
    apb_write(ADDR_CONTROL, 32'h0000_0001, 4'b1110);
    expect_idle("START written without byte 0");
    $display("apb: byte strobes");

    // Reserved and unaligned addresses
    reserved = '{12'h020, 12'h024, 12'h03C, 12'h100, 12'h800, 12'hFFC, 12'h001, 12'h002,
                 12'h003, 12'h005, 12'h006, 12'h00B, 12'h00D, 12'h019, 12'h01E, 12'hFFF};
    apb_write(ADDR_COUNT, 32'h0000_0003);
    foreach (reserved[i]) begin
      apb_read(reserved[i], value, 1'b1);
      if (value !== 32'h0) fail($sformatf("reserved address 0x%03h reads 0x%08h", reserved[i], value));
      apb_write(reserved[i], 32'hFFFF_FFFF, 4'hF, 1'b1);
    end
    apb_expect(ADDR_CONFIG, 32'h0000_0105, "CONFIG after reserved writes");
    apb_expect(ADDR_COUNT, 32'h0000_0003, "COUNT after reserved writes");
    apb_expect(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after reserved writes");
    apb_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after reserved writes");
    apb_expect(ADDR_STATUS, 32'h2, "STATUS after reserved writes");
    $display("apb: reserved and unaligned addresses");

    // Invalid START
    for (int log_size = 0; log_size < 16; log_size++) begin
      if (log_size >= 4 && log_size <= 11) continue;
      for (int load = 0; load < 2; load++) begin
        apb_write(ADDR_CONFIG, {23'd0, 1'(load), 4'd0, 4'(log_size)});
        apb_write(ADDR_CONTROL, 32'h1, 4'hF, 1'b1);
        expect_idle($sformatf("START with LOG_SIZE %0d", log_size));
      end
    end
    apb_write(ADDR_CONFIG, 32'h0000_0005);
    apb_write(ADDR_COUNT, 32'h0);
    apb_write(ADDR_CONTROL, 32'h1, 4'hF, 1'b1);
    expect_idle("START of a column job with COUNT 0");
    apb_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after invalid starts");
    if (irq_rises != 0) fail("irq_done rose after an invalid START");
    $display("apb: invalid START");

    // SIZE without tables, with the interrupt disabled
    read_case(4);
    queue_column(0);
    start_job(1'b0, 4, 1);
    for (int attempt = 0; attempt < 50; attempt++) begin
      read_status(status);
      if (!status[0]) break;
    end
    if (status[0]) fail("SIZE without tables: the job did not end at once");
    if (irq_done !== 1'b0) fail("irq_done high with IRQ_ENABLE clear");
    apb_expect(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after a job with the interrupt disabled");
    apb_expect(ADDR_ERROR, {27'd0, ERROR_SIZE}, "ERROR after a column job without tables");
    if (source_accepted != 0) fail("SIZE without tables: a beat was accepted");

    // Interrupt enable and clear
    apb_write(ADDR_IRQ_ENABLE, 32'h1);
    apb_edges(2);
    if (irq_done !== 1'b1) fail("irq_done low after IRQ_ENABLE was set with IRQ_STATUS.DONE set");
    apb_write(ADDR_IRQ_STATUS, 32'h0);
    apb_expect(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after writing zero");
    apb_write(ADDR_IRQ_ENABLE, 32'h0);
    apb_edges(2);
    if (irq_done !== 1'b0) fail("irq_done high after IRQ_ENABLE was cleared");
    apb_write(ADDR_IRQ_STATUS, 32'h1, 4'b1110);
    apb_expect(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after a clear without byte 0");
    apb_write(ADDR_IRQ_ENABLE, 32'h1);
    apb_edges(2);
    if (irq_done !== 1'b1) fail("irq_done low after IRQ_ENABLE was set again");
    apb_write(ADDR_IRQ_STATUS, 32'h1);
    apb_edges(2);
    if (irq_done !== 1'b0) fail("irq_done high after IRQ_STATUS.DONE was cleared");
    job_open = 1'b0;
    flush_source();
    $display("apb: SIZE without tables, interrupt enable and clear");

    // Load, then a job held busy by a source that waits
    run_load(5);
    apb_expect(ADDR_STATUS, 32'h0000_0052, "STATUS after the load");
    read_case(5);
    source_hold = 1'b1;
    queue_column(0);
    queue_column(1);
    expect_output(0);
    expect_output(1);
    start_job(1'b0, 5, 2);
    read_status(status);
    if (status[1:0] != 2'b11) fail($sformatf("STATUS 0x%08h during a job, expected BUSY and CORE_READY", status));
    apb_write(ADDR_CONTROL, 32'h1, 4'hF, 1'b1);
    apb_write(ADDR_CONFIG, 32'h0000_0004, 4'hF, 1'b1);
    apb_write(ADDR_COUNT, 32'h0000_0007, 4'hF, 1'b1);
    apb_write(ADDR_CONFIG, 32'h0000_0004, 4'h0, 1'b1);
    apb_write(ADDR_COUNT, 32'h0000_0007, 4'h0, 1'b1);
    apb_write(ADDR_CONTROL, 32'h0, 4'hF, 1'b0);
    apb_write(ADDR_CONTROL, 32'h1, 4'b1110, 1'b0);
    apb_write(ADDR_IRQ_ENABLE, 32'h0);
    apb_expect(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE written while busy");
    apb_write(ADDR_IRQ_ENABLE, 32'h1);
    apb_expect(ADDR_CONFIG, 32'h0000_0005, "CONFIG after a write while busy");
    apb_expect(ADDR_COUNT, 32'h0000_0002, "COUNT after a write while busy");
    apb_expect(ADDR_STATUS, 32'h0000_0053, "STATUS while busy");
    source_hold = 1'b0;
    wait_done(job_timeout_ns(5, 2), "busy job");
    finish_job(ERROR_NONE, 2, 5, 2 * beats_in(5), "job with writes while busy");
    $display("apb: START, CONFIG and COUNT while busy");
    back_to_back_starts();
    start_at_job_end();

    // Column errors at every beat of a column, in the first, a middle and the last column of a job
    for (int beat = 0; beat < 3; beat++)
      error_job(5, 3, 1, beat, BAD_EARLY_LAST, ERROR_EARLY_LAST, $sformatf("EARLY_LAST at beat %0d of column 1", beat));
    error_job(5, 1, 0, 0, BAD_EARLY_LAST, ERROR_EARLY_LAST, "EARLY_LAST at beat 0 of the only column");
    error_job(5, 2, 1, 0, BAD_EARLY_LAST, ERROR_EARLY_LAST, "EARLY_LAST at beat 0 of the last column");
    run_columns(5, 1, 0, "job after EARLY_LAST");
    error_job(5, 3, 1, 3, BAD_MISSING_LAST, ERROR_MISSING_LAST, "MISSING_LAST in column 1");
    error_job(5, 1, 0, 3, BAD_MISSING_LAST, ERROR_MISSING_LAST, "MISSING_LAST in the only column");
    error_job(5, 3, 2, 3, BAD_MISSING_LAST, ERROR_MISSING_LAST, "MISSING_LAST in the last column");
    run_columns(5, 1, 1, "job after MISSING_LAST");
    for (int beat = 0; beat < 4; beat++)
      error_job(5, 3, 1, beat, (beat % 2) ? BAD_ALL_ONES : BAD_BIT31, ERROR_NONCANONICAL,
                $sformatf("NONCANONICAL %s at beat %0d of column 1", (beat % 2) ? "0x7FFFFFFF" : "bit 31", beat));
    error_job(5, 2, 0, 0, BAD_ALL_ONES, ERROR_NONCANONICAL, "NONCANONICAL at beat 0 of column 0");
    apb_write(ADDR_CONFIG, 32'h0000_0003);
    apb_write(ADDR_CONTROL, 32'h1, 4'hF, 1'b1);
    apb_expect(ADDR_ERROR, {27'd0, ERROR_NONCANONICAL}, "ERROR after a refused START");
    error_job(5, 3, 2, 1, BAD_EARLY_BIT31, ERROR_EARLY_LAST | ERROR_NONCANONICAL, "EARLY_LAST and NONCANONICAL");
    error_job(5, 2, 1, 3, BAD_MISSING_ALL_ONES, ERROR_MISSING_LAST | ERROR_NONCANONICAL,
              "MISSING_LAST and NONCANONICAL");
    run_columns(5, 2, 0, "job after NONCANONICAL");

    // Size mismatch against loaded tables
    size_error_job(6, 5, "SIZE n=6 against tables n=5");
    size_error_job(4, 5, "SIZE n=4 against tables n=5");
    run_columns(5, 1, 0, "job after SIZE");

    // Load errors leave the tables empty
    load_error_job(5, 4, BAD_EARLY_LAST, ERROR_EARLY_LAST, "load with EARLY_LAST");
    size_error_job(5, 0, "SIZE after a failed load");
    load_error_job(5, load_beats(5) - 1, BAD_MISSING_LAST, ERROR_MISSING_LAST, "load with MISSING_LAST");
    load_error_job(5, 7, BAD_BIT31, ERROR_NONCANONICAL, "load with a bit 31 lane");
    load_error_job(5, 0, BAD_ALL_ONES, ERROR_NONCANONICAL, "load with a 0x7FFFFFFF lane");
    run_load(5);
    run_columns(5, 2, 0, "job after failed loads");

    // The load's tables read as empty during the load
    read_case(4);
    source_hold = 1'b1;
    queue_twiddles();
    start_job(1'b1, 4, 0);
    read_status(status);
    if (status[7:4] != 4'd0) fail($sformatf("STATUS.TABLE_LOG_SIZE %0d during a load", status[7:4]));
    source_hold = 1'b0;
    wait_done(job_timeout_ns(4, 1), "load");
    finish_job(ERROR_NONE, 0, 4, load_beats(4), "load n=4");
    run_columns(4, 2, 0, "job after reload");
    $display("apb: every job outcome");
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // core_reset: the core reset alone
  task automatic wait_output_beats(input int count);
    while (sink_beats < count) core_edges(1);
  endtask

  // Run the engine into a phase of a three-column job: 0 input, 1 transform, 2 output, 3 a stall in coset 0's
  // last layer, 4 a stall in coset 1's last layer. A stall waits two column times after the first blocked beat, so
  // the egress is full and the datapath has stopped.
  task automatic job_to_phase(input int log_size, input int phase);
    read_case(log_size);
    for (int column = 0; column < 3; column++) begin
      queue_column(column);
      expect_output(column);
    end
    sink_block = (phase >= 3);
    start_job(1'b0, log_size, 3);
    case (phase)
      0: while (source_accepted < beats_in(log_size) / 2 + 1) core_edges(1);
      1: begin
        while (source_accepted < beats_in(log_size)) core_edges(1);
        core_edges(log_size * (beats_in(log_size) + 12));
      end
      2: wait_output_beats(beats_out(log_size) / 2 + 1);
      3: begin
        while (!m_axis_tvalid) core_edges(1);
        core_edges(6 * log_size * (beats_in(log_size) + 12));
      end
      default: begin
        sink_block = 1'b0;
        wait_output_beats(beats_in(log_size));
        sink_block = 1'b1;
        core_edges(log_size * (beats_in(log_size) + 12));
        while (!m_axis_tvalid) core_edges(1);
        core_edges(6 * log_size * (beats_in(log_size) + 12));
      end
    endcase
  endtask

  task automatic core_reset_in_job(input int log_size, input int phase, input string what);
    int irq_mark;
    logic [31:0] config_value;
    logic [31:0] count_value;
    run_load(log_size);
    job_to_phase(log_size, phase);
    apb_read(ADDR_CONFIG, config_value);
    apb_read(ADDR_COUNT, count_value);
    irq_mark = irq_rises;
    pulse_core_reset(60.0);
    sink_block = 1'b0;
    wait_done(20000, what);
    finish_job(ERROR_CORE_RESET, 0, 0, ANY, what);
    if (irq_rises != irq_mark + 1) fail($sformatf("%s: %0d interrupts, expected one", what, irq_rises - irq_mark));
    apb_expect(ADDR_CONFIG, config_value, {what, ": CONFIG after a core reset"});
    apb_expect(ADDR_COUNT, count_value, {what, ": COUNT after a core reset"});
    apb_expect(ADDR_IRQ_ENABLE, 32'h1, {what, ": IRQ_ENABLE after a core reset"});
    $display("%s: ended with CORE_RESET, %0d output beats sent before it, %0d dropped", what, sink_beats,
             sink_flushed);
    size_error_job(log_size, 0, {what, ": column job before a reload"});
    run_load(log_size);
    run_columns(log_size, 2, 0, {what, ": new job"});
  endtask

  // A load START accepted while the APB side sees the core in reset waits, and its first beat is offered in the
  // first cycle after the reset ends
  task automatic core_reset_pending_start(input bit offer_during_reset);
    logic [31:0] status;
    int irq_mark;
    string what;
    what = offer_during_reset ? "pending START, beat offered through the reset"
                              : "pending START, beat offered from the first cycle after the reset";
    read_case(5);
    quiet_moment();
    core_rst_n = 1'b0;
    for (int attempt = 0; attempt < 50; attempt++) begin
      read_status(status);
      if (!status[1]) break;
    end
    if (status[1]) fail({what, ": STATUS.CORE_READY still set in a core reset"});
    read_status(status);
    if (status[7:4] != 4'd0) fail({what, ": STATUS.TABLE_LOG_SIZE not zero in a core reset"});
    configure(1'b1, 5, 0);
    source_hold = !offer_during_reset;
    queue_twiddles();
    irq_mark = irq_rises;
    open_job();
    apb_write(ADDR_CONTROL, 32'h1);
    read_status(status);
    if (status[1:0] != 2'b01) fail($sformatf("%s: STATUS 0x%08h, expected BUSY without CORE_READY", what, status));
    #50;
    quiet_moment();
    core_rst_n = 1'b1;
    source_hold = 1'b0;
    wait_done(job_timeout_ns(5, 1), what);
    finish_job(ERROR_NONE, 0, 5, load_beats(5), what);
    if (irq_rises != irq_mark + 1) fail($sformatf("%s: %0d interrupts, expected one", what, irq_rises - irq_mark));
    run_columns(5, 2, 0, {what, ": column job"});
    $display("%s: load done once, columns bit-exact", what);
  endtask

  // START in the APB cycles right after a core reset ends, while the APB side may still see the core in reset
  task automatic lost_start(input int delay);
    logic [31:0] read_data;
    bit slave_error;
    bit aborted;
    int irq_mark;
    string what;
    what = $sformatf("START %0d APB cycles after a core reset", delay);
    read_case(4);
    configure(1'b1, 4, 0);
    pulse_core_reset(minimum_core_reset_ns());
    queue_twiddles();
    irq_mark = irq_rises;
    open_job();
    if (delay == 0) apb_transfer(1'b1, ADDR_CONTROL, 32'h1, 4'hF, 1'b0, 1, read_data, slave_error, aborted);
    else begin
      apb_edges(delay - 1);
      apb_transfer(1'b1, ADDR_CONTROL, 32'h1, 4'hF, 1'b1, 1, read_data, slave_error, aborted);
    end
    if (slave_error) fail({what, ": PSLVERR"});
    wait_done(job_timeout_ns(4, 1), what);
    finish_job(ERROR_NONE, 0, 4, load_beats(4), what);
    #1000;
    if (irq_rises != irq_mark + 1) fail($sformatf("%s: %0d interrupts, expected one", what, irq_rises - irq_mark));
    expect_idle(what);
  endtask

  // A request raised just before a core reset ends with CORE_RESET and is never replayed
  task automatic replayed_start(input int delay);
    int irq_mark;
    string what;
    what = $sformatf("core reset %0d core cycles after START", delay);
    run_load(4);
    irq_mark = irq_rises;
    configure(1'b0, 4, 1);
    open_job();
    apb_write(ADDR_CONTROL, 32'h1);
    core_edges(delay);
    pulse_core_reset(minimum_core_reset_ns());
    wait_done(20000, what);
    finish_job(ERROR_CORE_RESET, 0, 0, 0, what);
    read_case(4);
    queue_column(0);
    #1000;
    if (source_accepted != 0) fail({what, ": a beat was accepted after the reset"});
    if (irq_rises != irq_mark + 1) fail($sformatf("%s: %0d interrupts, expected one", what, irq_rises - irq_mark));
    expect_idle(what);
    flush_source();
  endtask

  // A core reset leaves an unread DONE in place
  task automatic core_reset_keeps_done();
    read_case(4);
    queue_twiddles();
    start_job(1'b1, 4, 0);
    wait_done(job_timeout_ns(4, 1), "load before a core reset");
    job_open = 1'b0;
    pulse_core_reset(60.0);
    wait_core_ready("DONE across a core reset");
    apb_expect(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after a core reset");
    if (irq_done !== 1'b1) fail("irq_done fell at a core reset");
    apb_expect(ADDR_ERROR, 32'h0, "ERROR of a load that ended before a core reset");
    apb_expect(ADDR_STATUS, 32'h0000_0002, "STATUS after a core reset with no job");
    apb_write(ADDR_IRQ_STATUS, 32'h1);
    flush_source();
    $display("core reset after a job end: DONE kept, tables empty");
  endtask

  task automatic test_core_reset();
    int delays [14];
    enable_irq();
    core_reset_in_job(6, 0, "core reset during input");
    core_reset_in_job(6, 1, "core reset during the transform");
    core_reset_in_job(6, 2, "core reset during output");
    core_reset_in_job(6, 3, "core reset in a stall in coset 0's last layer");
    core_reset_in_job(6, 4, "core reset in a stall in coset 1's last layer");
    core_reset_in_job(4, 3, "core reset in a stall in coset 0's last layer n=4");
    core_reset_in_job(8, 4, "core reset in a stall in coset 1's last layer n=8");
    core_reset_keeps_done();
    core_reset_pending_start(1'b1);
    core_reset_pending_start(1'b0);
    for (int delay = 0; delay < 6; delay++) lost_start(delay);
    $display("lost start: one job for START 0 to 5 APB cycles after a core reset");
    delays = '{0, 1, 2, 3, 5, 8, 12, 17, 23, 30, 38, 47, 57, 68};
    foreach (delays[i]) replayed_start(delays[i]);
    $display("replayed start: one job ending with CORE_RESET for every delay");
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // apb_reset: the APB reset alone, which also resets the core logic
  task automatic check_apb_reset_values(input string what, input logic [31:0] irq_enable = 32'h0);
    logic [31:0] status;
    apb_expect(ADDR_CONFIG, 32'h0, {what, ": CONFIG"});
    apb_expect(ADDR_COUNT, 32'h0, {what, ": COUNT"});
    apb_expect(ADDR_ERROR, 32'h0, {what, ": ERROR"});
    apb_expect(ADDR_IRQ_STATUS, 32'h0, {what, ": IRQ_STATUS"});
    apb_expect(ADDR_IRQ_ENABLE, irq_enable, {what, ": IRQ_ENABLE"});
    wait_core_ready(what);
    apb_expect(ADDR_STATUS, 32'h2, {what, ": STATUS"});
  endtask

  // First access: 0 read ID, 1 write IRQ_ENABLE, 2 START with the reset CONFIG
  task automatic apb_reset_in_job(input int log_size, input int phase, input int first_access, input string what);
    logic [31:0] read_data;
    bit slave_error;
    bit aborted;
    int irq_mark;
    run_load(log_size);
    job_to_phase(log_size, phase);
    pulse_apb_reset(30.0);
    case (first_access)
      0: begin
        apb_transfer(1'b0, ADDR_ID, '0, 4'h0, 1'b0, 8, read_data, slave_error, aborted);
        if (read_data !== ID_VALUE || slave_error)
          fail($sformatf("%s: first read of ID gives 0x%08h, PSLVERR %b", what, read_data, slave_error));
      end
      1: begin
        apb_transfer(1'b1, ADDR_IRQ_ENABLE, 32'h1, 4'hF, 1'b0, 8, read_data, slave_error, aborted);
        if (slave_error) fail({what, ": PSLVERR on the first write"});
      end
      default: begin
        apb_transfer(1'b1, ADDR_CONTROL, 32'h1, 4'hF, 1'b0, 8, read_data, slave_error, aborted);
        if (!slave_error) fail({what, ": START with the reset CONFIG (LOG_SIZE 0) gave no PSLVERR"});
      end
    endcase
    irq_mark = irq_rises;
    sink_block = 1'b0;
    #500;
    check_apb_reset_values(what, (first_access == 1) ? 32'h1 : 32'h0);
    if (irq_rises != irq_mark) fail({what, ": irq_done rose after the APB reset"});
    if (job_open) fail({what, ": the core did not see the APB reset"});
    flush_source();
    $display("%s: registers reset, %0d output beats sent before it, %0d dropped", what, sink_beats, sink_flushed);
    enable_irq();
    size_error_job(log_size, 0, {what, ": column job before a reload"});
    run_load(log_size);
    run_columns(log_size, 2, 0, {what, ": new job"});
  endtask

  // An APB reset around an access in flight. The access completes before the logic is reset, or the master drops it.
  task automatic apb_reset_in_access(input int offset_ns);
    logic [31:0] read_data;
    bit slave_error;
    bit aborted;
    fork
      apb_transfer(1'b0, ADDR_STATUS, '0, 4'h0, 1'b1, 1, read_data, slave_error, aborted);
      begin
        #(real'(offset_ns));
        pulse_apb_reset(minimum_apb_reset_ns());
      end
    join
    $display("APB reset %0d ns into an access: %s", offset_ns, aborted ? "access dropped" : "access completed");
    #300;
    check_apb_reset_values($sformatf("APB reset %0d ns into an access", offset_ns));
    enable_irq();
  endtask

  // An access held open by the master across an APB reset completes before the logic is reset, or after it on
  // the reset values
  task automatic apb_reset_held_access(input int offset_ns, input bit write);
    logic [31:0] read_data;
    bit slave_error;
    int fall_index;
    bit early;
    string what;
    apb_write(ADDR_CONFIG, 32'h0000_0105);
    apb_write(ADDR_IRQ_ENABLE, 32'h0);
    fork
      apb_held_transfer(write, write ? ADDR_IRQ_ENABLE : ADDR_CONFIG, 32'h1, read_data, slave_error, fall_index);
      begin
        #(real'(offset_ns));
        pulse_apb_reset(minimum_apb_reset_ns());
      end
    join
    early = (fall_index <= 3);
    what = $sformatf("%s held across an APB reset %0d ns in, completed at edge %0d after the fall",
                     write ? "write of IRQ_ENABLE" : "read of CONFIG", offset_ns, fall_index);
    if (slave_error) fail({what, ": PSLVERR"});
    if (!write && read_data !== (early ? 32'h0000_0105 : 32'h0))
      fail($sformatf("%s: read 0x%08h", what, read_data));
    #300;
    check_apb_reset_values(what, (write && !early) ? 32'h1 : 32'h0);
    enable_irq();
  endtask

  // A START pending in a core reset is lost at an APB reset
  task automatic apb_reset_drops_pending_start();
    logic [31:0] status;
    quiet_moment();
    core_rst_n = 1'b0;
    for (int attempt = 0; attempt < 50; attempt++) begin
      read_status(status);
      if (!status[1]) break;
    end
    configure(1'b1, 4, 0);
    open_job();
    apb_write(ADDR_CONTROL, 32'h1);
    read_status(status);
    if (status[1:0] != 2'b01) fail($sformatf("pending START: STATUS 0x%08h, expected BUSY without CORE_READY", status));
    pulse_apb_reset(minimum_apb_reset_ns());
    job_open = 1'b0;
    #100;
    quiet_moment();
    core_rst_n = 1'b1;
    read_case(4);
    queue_twiddles();
    #1000;
    check_apb_reset_values("pending START and an APB reset");
    flush_source();
    enable_irq();
    $display("pending START dropped by an APB reset");
  endtask

  task automatic test_apb_reset();
    enable_irq();
    apb_reset_in_job(6, 0, 0, "APB reset during input");
    apb_reset_in_job(6, 1, 1, "APB reset during the transform");
    apb_reset_in_job(6, 2, 2, "APB reset during output");
    apb_reset_in_job(6, 3, 0, "APB reset in a stall in coset 0's last layer");
    apb_reset_in_job(6, 4, 1, "APB reset in a stall in coset 1's last layer");

    // During a load
    read_case(5);
    source_hold = 1'b1;
    queue_twiddles();
    start_job(1'b1, 5, 0);
    source_hold = 1'b0;
    while (source_accepted < 4) core_edges(1);
    pulse_apb_reset(minimum_apb_reset_ns());
    #300;
    check_apb_reset_values("APB reset during a load");
    flush_source();
    enable_irq();
    size_error_job(5, 0, "column job after an APB reset in a load");
    run_load(5);
    run_columns(5, 1, 1, "column job after an APB reset in a load");

    for (int offset = 0; offset < 60; offset += 5) apb_reset_in_access(offset);
    for (int offset = 0; offset < 50; offset += 3) begin
      apb_reset_held_access(offset, 1'b0);
      apb_reset_held_access(offset + 1, 1'b1);
    end
    apb_reset_drops_pending_start();
    run_load(4);
    run_columns(4, 2, 0, "column job after APB resets in accesses");
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // min_resets: resets at their minimum length, alone and together (kind 0 core, 1 APB, 2 both)
  function automatic string kind_name(int kind);
    case (kind)
      0: return "core reset";
      1: return "APB reset";
      default: return "both resets";
    endcase
  endfunction

  task automatic minimum_resets(input int kind);
    real skew;
    case (kind)
      0: pulse_core_reset(minimum_core_reset_ns());
      1: pulse_apb_reset(minimum_apb_reset_ns());
      default: begin
        skew = real'(random_range(0, 4000)) / 100.0 - 20.0;
        fork
          begin
            if (skew < 0.0) #(-skew);
            pulse_core_reset(minimum_core_reset_ns());
          end
          begin
            if (skew > 0.0) #(skew);
            pulse_apb_reset(minimum_apb_reset_ns());
          end
        join
      end
    endcase
  endtask

  // After the reset: the outcome of the job that was running, then a clean state for the next case
  task automatic check_after_reset(input int kind, input bit job_started, input int irq_mark, input bit load,
                                   input int count, input string what);
    logic [31:0] status;
    logic [31:0] error;
    int attempt;
    int irq_after;
    source_hold = 1'b0;
    sink_block = 1'b0;
    sink_ready_percent = 100;
    source_gap_percent = 0;
    clear_stalls();
    if (kind == 0) begin
      for (attempt = 0; attempt < 100; attempt++) begin
        read_status(status);
        if (!status[0] && status[1]) break;
      end
      if (status[0] || !status[1]) fail($sformatf("%s: STATUS 0x%08h long after the reset", what, status));
      if (status[7:4] != 4'd0) fail($sformatf("%s: STATUS.TABLE_LOG_SIZE %0d after a core reset", what, status[7:4]));
      apb_edges(4);
      if (job_started) begin
        if (irq_rises != irq_mark + 1)
          fail($sformatf("%s: %0d interrupts for one job", what, irq_rises - irq_mark));
        apb_read(ADDR_ERROR, error);
        if (error != {27'd0, ERROR_CORE_RESET} && error != 32'h0)
          fail($sformatf("%s: ERROR 0x%02h, expected CORE_RESET or none", what, error));
        if (error == 32'h0) begin
          if (sink_flushed != 0 || expect_data.size() != 0)
            fail($sformatf("%s: the job ended without error but %0d output beats were lost", what,
                           sink_flushed + expect_data.size()));
          if (load && source_accepted != load_beats(case_log_size))
            fail($sformatf("%s: the load ended without error after %0d beats", what, source_accepted));
          if (!load && status[31:16] != 16'(count))
            fail($sformatf("%s: STATUS.COLUMNS %0d after a job without error", what, status[31:16]));
        end
        apb_expect(ADDR_IRQ_STATUS, 32'h1, {what, ": IRQ_STATUS"});
        apb_write(ADDR_IRQ_STATUS, 32'h1);
        $display("%s: job ended with ERROR 0x%02h", what, error);
      end
      else if (irq_rises != irq_mark) fail({what, ": an interrupt without a job"});
    end
    else begin
      apb_edges(6);
      irq_after = irq_rises;
      check_apb_reset_values(what);
      #500;
      if (irq_rises != irq_after) fail({what, ": irq_done rose after the APB reset"});
      enable_irq();
    end
    expect_data.delete();
    expect_last.delete();
    expect_column.delete();
    expect_beat.delete();
    job_open = 1'b0;
    flush_source();
    #300;
    if (source_accepted != 0 && job_started == 0) fail({what, ": a beat was accepted without a job"});
  endtask

  // Reset a given number of core cycles after the START write (transfer 0) or after the last output beat (1)
  task automatic sweep_case(input int kind, input int transfer, input int delay);
    int irq_mark;
    string what;
    what = $sformatf("%s %0d core cycles after %s", kind_name(kind), delay,
                     transfer ? "the last output beat" : "START");
    run_load(4);
    read_case(4);
    queue_column(delay);
    expect_output(delay);
    irq_mark = irq_rises;
    start_job(1'b0, 4, 1);
    if (transfer) while (column_end_cycle.size() == 0) core_edges(1);
    core_edges(delay);
    minimum_resets(kind);
    check_after_reset(kind, 1'b1, irq_mark, 1'b0, 1, what);
  endtask

  // Reset at a random moment of a random job with random traffic
  task automatic random_case(input int index);
    int kind;
    int log_size;
    int count;
    bit load;
    int irq_mark;
    int delay;
    string what;
    kind = random_range(0, 2);
    load = random_range(0, 3) == 0;
    log_size = random_range(4, 6);
    count = random_range(1, 3);
    if (!load) run_load(log_size);
    read_case(log_size);
    source_gap_percent = random_range(0, 50);
    sink_ready_percent = random_range(30, 100);
    sink_run_max = random_range(1, 20);
    if (load) queue_twiddles();
    else begin
      for (int column = 0; column < count; column++) begin
        queue_column(index + column);
        expect_output(index + column);
      end
    end
    irq_mark = irq_rises;
    start_job(load, log_size, count);
    delay = random_range(0, (load ? 40 : count * 3 * log_size * (beats_in(log_size) + 14)) + 150);
    what = $sformatf("random case %0d: %s %0d core cycles into a %s n=%0d", index, kind_name(kind), delay,
                     load ? "load" : $sformatf("%0d-column job", count), log_size);
    core_edges(delay);
    minimum_resets(kind);
    check_after_reset(kind, 1'b1, irq_mark, load, count, what);
  endtask

  task automatic test_min_resets();
    int first;
    int last;
    bit transfer;
    enable_irq();

    // Resets with no job, alone and together
    for (int kind = 0; kind < 3; kind++) begin
      source_accepted = 0;
      minimum_resets(kind);
      check_after_reset(kind, 1'b0, irq_rises, 1'b0, 0, $sformatf("%s with no job", kind_name(kind)));
      run_load(4);
      run_columns(4, 1, kind, $sformatf("job after a %s with no job", kind_name(kind)));
    end

    // Seed 1 sweeps the request transfer, seed 2 the done transfer, over every core cycle they span
    transfer = (seed % 2 == 0);
    first = 0;
    last = transfer ? 110 : 100;
    for (int kind = 0; kind < 3; kind++) begin
      for (int delay = first; delay <= last; delay++) sweep_case(kind, transfer, delay);
      $display("%s swept over %s: %0d cases", kind_name(kind), transfer ? "the done transfer" : "the request transfer",
               last - first + 1);
    end

    for (int index = 0; index < 60; index++) random_case(index);
    $display("60 random cases");
    run_load(4);
    run_columns(4, 2, 0, "final job");
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("circle_lde_tb: test %s, seed %0d, core_clk %0d ps, apb_pclk %0d ps", test_name, seed, core_period_ps,
             apb_period_ps);
    power_up();
    case (test_name)
      "sizes": test_sizes();
      "workload": test_workload();
      "stalls": test_stalls();
      "stall_sweep": test_stall_sweep();
      "apb": test_apb();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "min_resets": test_min_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    core_edges(20);
    if (!failed) begin
      $display("test %s done at %0.1f us, %0d core cycles", test_name, $realtime / 1000.0, core_cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
