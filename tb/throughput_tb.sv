// Throughput of circle_lde at every column size, for columns back to back in a job and for jobs back to back

module throughput_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_CONFIG = 12'h008;
  localparam logic [11:0] ADDR_COUNT = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_ERROR = 12'h014;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h018;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h01C;

  // The specification's bound is 40,000 cycles per 2^11 column times the unit count
  localparam int UNITS = 4;
  localparam int COLUMN_BOUND = 40000 / UNITS;
  localparam int COLUMNS = 6;
  localparam int JOBS = 3;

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

  bit failed = 1'b0;

  function automatic void fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("[%0t ps] %s", $time, message);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // Clocks
  int core_period_ps = 889;

  initial begin : core_clock
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) core_period_ps = int'(period_ns * 1000.0);
    forever begin
      #(real'(core_period_ps - core_period_ps / 2) / 1000.0);
      core_clk = 1'b1;
      #(real'(core_period_ps / 2) / 1000.0);
      core_clk = 1'b0;
    end
  end

  initial begin : apb_clock
    #2.713;
    forever begin
      apb_pclk = 1'b1;
      #5.002;
      apb_pclk = 1'b0;
      #5.002;
    end
  end

  initial begin : watchdog
    #2000000;
    fail("watchdog");
  end

  // Vectors: two columns per size below 2^11, four at 2^11, reused in turn
  logic [255:0] twiddle_words [0:767];
  logic [255:0] input_words [0:1023];
  logic [255:0] output_words [0:2047];
  int vector_columns;

  // Source, sink and the core cycle of each event
  logic [255:0] source_data [$];
  bit source_last [$];
  logic [255:0] expect_data [$];
  bit expect_last [$];
  longint input_cycle [$];
  longint column_end_cycle [$];
  longint core_cycle = 0;
  int sink_every = 1;
  int source_every = 1;

  always @(posedge core_clk) begin : streams
    core_cycle++;
    if (s_axis_tvalid && s_axis_tready) begin
      void'(source_data.pop_front());
      void'(source_last.pop_front());
      input_cycle.push_back(core_cycle);
    end
    if (m_axis_tvalid && m_axis_tready) begin
      if (expect_data.size() == 0) fail("unexpected output beat");
      if (m_axis_tdata !== expect_data[0] || m_axis_tlast !== expect_last[0])
        fail($sformatf("output beat: expected %h tlast %b, got %h tlast %b", expect_data[0], expect_last[0],
                       m_axis_tdata, m_axis_tlast));
      if (m_axis_tlast) column_end_cycle.push_back(core_cycle);
      void'(expect_data.pop_front());
      void'(expect_last.pop_front());
    end

    // A slow sink (+sink_every=K, ready at one edge in K) or source (+source_every=K, a new beat offered at one
    // edge in K) shows what stalls cost
    m_axis_tready <= core_rst_n && (core_cycle % sink_every == 0);
    if (source_data.size() > 0 && ((s_axis_tvalid && !s_axis_tready) || core_cycle % source_every == 0)) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= source_data[0];
      s_axis_tlast <= source_last[0];
    end
    else s_axis_tvalid <= 1'b0;
  end

  // APB master
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    @(posedge apb_pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = write ? 4'hF : 4'h0;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;
    for (int waits = 0; waits < 20; waits++) begin
      @(posedge apb_pclk);
      if (apb_pready) break;
    end
    if (!apb_pready) fail($sformatf("APB access to 0x%03h: no apb_pready", address));
    if (apb_pslverr) fail($sformatf("APB access to 0x%03h: PSLVERR", address));
    read_data = apb_prdata;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    apb_access(1'b1, address, data, read_data);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_access(1'b0, address, '0, data);
  endtask

  // Jobs
  task automatic wait_irq(input string what);
    for (int cycle = 0; cycle < 100000 && !irq_done; cycle++) @(posedge apb_pclk);
    if (!irq_done) fail($sformatf("%s: no irq_done", what));
  endtask

  // Checks the job that has just ended, then clears its interrupt
  task automatic close_job(input int columns, input string what);
    logic [31:0] value;
    apb_read(ADDR_ERROR, value);
    if (value != 0) fail($sformatf("%s: ERROR 0x%02h", what, value));
    apb_read(ADDR_STATUS, value);
    if (value[31:16] != 16'(columns)) fail($sformatf("%s: STATUS.COLUMNS %0d, expected %0d", what, value[31:16],
                                                     columns));
    apb_write(ADDR_IRQ_STATUS, 32'h1);
    if (expect_data.size() != 0) fail($sformatf("%s: %0d output beats missing", what, expect_data.size()));
  endtask

  function automatic void queue_column(int log_size, int column);
    int words;
    words = 1 << (log_size - 3);
    for (int beat = 0; beat < words; beat++) begin
      source_data.push_back(input_words[(column % vector_columns) * words + beat]);
      source_last.push_back(beat == words - 1);
    end
    for (int beat = 0; beat < 2 * words; beat++) begin
      expect_data.push_back(output_words[(column % vector_columns) * 2 * words + beat]);
      expect_last.push_back(beat == 2 * words - 1);
    end
  endfunction

  function automatic longint schedule_cycles(int log_size);
    return 3 * log_size * (1 << (log_size - 3)) + 11 * (3 * log_size - 2);
  endfunction

  longint worst_bound_column = 0;

  task automatic measure(input int log_size);
    int words;
    longint steady_low;
    longint steady_high;
    longint first_column;
    longint job_low;
    longint job_high;
    longint gap_low;
    longint gap_high;
    longint start_low;
    longint start_high;
    longint start_cycle [$];
    string label;

    words = 1 << (log_size - 3);
    label = $sformatf("n=%0d", log_size);
    vector_columns = (log_size == 11) ? 4 : 2;
    $readmemh($sformatf("tests/cases/n%02d_twiddles.hex", log_size), twiddle_words);
    $readmemh($sformatf("tests/cases/n%02d_input.hex", log_size), input_words);
    $readmemh($sformatf("tests/cases/n%02d_output.hex", log_size), output_words);

    // Twiddle load
    for (int beat = 0; beat < 3 * words; beat++) begin
      source_data.push_back(twiddle_words[beat]);
      source_last.push_back(beat == 3 * words - 1);
    end
    apb_write(ADDR_CONFIG, {23'd0, 1'b1, 4'd0, 4'(log_size)});
    apb_write(ADDR_CONTROL, 32'h1);
    wait_irq({label, " load"});
    close_job(0, {label, " load"});

    // One job of COLUMNS columns, the source keeping up
    for (int column = 0; column < COLUMNS; column++) queue_column(log_size, column);
    input_cycle.delete();
    column_end_cycle.delete();
    apb_write(ADDR_CONFIG, {23'd0, 1'b0, 4'd0, 4'(log_size)});
    apb_write(ADDR_COUNT, COLUMNS);
    apb_write(ADDR_CONTROL, 32'h1);
    wait_irq({label, " column job"});
    close_job(COLUMNS, {label, " column job"});
    if (column_end_cycle.size() != COLUMNS || input_cycle.size() != COLUMNS * words)
      fail($sformatf("%s: %0d columns ended and %0d beats taken, expected %0d and %0d", label,
                     column_end_cycle.size(), input_cycle.size(), COLUMNS, COLUMNS * words));
    first_column = column_end_cycle[0] - input_cycle[0];
    steady_low = 1 << 30;
    steady_high = 0;
    for (int column = 1; column < COLUMNS; column++) begin
      longint period;
      period = column_end_cycle[column] - column_end_cycle[column - 1];
      if (period < steady_low) steady_low = period;
      if (period > steady_high) steady_high = period;
    end

    // Jobs of one column back to back: START again as soon as irq_done is seen, before the interrupt is cleared
    for (int job = 0; job < JOBS; job++) queue_column(log_size, job);
    input_cycle.delete();
    column_end_cycle.delete();
    apb_write(ADDR_COUNT, 32'h1);
    apb_write(ADDR_CONTROL, 32'h1);
    for (int job = 0; job < JOBS; job++) begin
      wait_irq($sformatf("%s job %0d of one column", label, job));
      if (job == JOBS - 1) break;
      apb_write(ADDR_CONTROL, 32'h1);
      start_cycle.push_back(longint'($realtime * 1000.0) / core_period_ps);
      apb_write(ADDR_IRQ_STATUS, 32'h1);
      @(posedge apb_pclk);
      if (irq_done) fail($sformatf("%s: irq_done still high after IRQ_STATUS.DONE was cleared", label));
    end
    close_job(1, {label, " jobs of one column"});
    if (column_end_cycle.size() != JOBS || input_cycle.size() != JOBS * words)
      fail($sformatf("%s: %0d jobs ended and %0d beats taken, expected %0d and %0d", label, column_end_cycle.size(),
                     input_cycle.size(), JOBS, JOBS * words));

    // Job period between last output beats, and the dead time from a job's last output beat to the next one's
    // first input beat, split at the START that the host writes
    job_low = 1 << 30;
    job_high = 0;
    gap_low = 1 << 30;
    gap_high = 0;
    start_low = 1 << 30;
    start_high = 0;
    for (int job = 1; job < JOBS; job++) begin
      longint period;
      longint gap;
      longint to_start;
      period = column_end_cycle[job] - column_end_cycle[job - 1];
      gap = input_cycle[job * words] - column_end_cycle[job - 1];
      to_start = start_cycle[job - 1] - column_end_cycle[job - 1];
      if (period < job_low) job_low = period;
      if (period > job_high) job_high = period;
      if (gap < gap_low) gap_low = gap;
      if (gap > gap_high) gap_high = gap;
      if (to_start < start_low) start_low = to_start;
      if (to_start > start_high) start_high = to_start;
    end

    $display("%s columns back to back: %0d to %0d cycles per column over %0d, schedule %0d, first column %0d cycles",
             label, steady_low, steady_high, COLUMNS - 1, schedule_cycles(log_size), first_column);
    $write("%s jobs of one column back to back: %0d to %0d cycles per job, ", label, job_low, job_high);
    $write("%0d to %0d cycles from a job's last output beat to the next job's first input beat ", gap_low, gap_high);
    $display("(START written after %0d to %0d)", start_low, start_high);
    $display("FIGURE steady_cycles_n%02d %0d", log_size, steady_high);
    $display("FIGURE first_column_cycles_n%02d %0d", log_size, first_column);
    $display("FIGURE job_cycles_n%02d %0d", log_size, job_high);
    $display("FIGURE job_gap_cycles_n%02d %0d", log_size, gap_high);
    if (steady_high > worst_bound_column) worst_bound_column = steady_high;
    if (steady_high > COLUMN_BOUND)
      fail($sformatf("%s: %0d cycles per column back to back, over the bound of %0d", label, steady_high,
                     COLUMN_BOUND));
  endtask

  initial begin : main
    void'($value$plusargs("sink_every=%d", sink_every));
    void'($value$plusargs("source_every=%d", source_every));
    if (sink_every < 1 || source_every < 1) fail("+sink_every and +source_every must be at least 1");
    #40;
    $display("throughput_tb: core_clk %0d ps, sink ready at one edge in %0d, source offering at one edge in %0d",
             core_period_ps, sink_every, source_every);
    apb_presetn = 1'b1;
    #3.3;
    core_rst_n = 1'b1;
    #200;
    apb_write(ADDR_IRQ_ENABLE, 32'h1);
    for (int log_size = 4; log_size <= 11; log_size++) measure(log_size);
    $display("FIGURE units %0d", UNITS);
    $display("worst column %0d cycles x %0d units = %0d, bound %0d", worst_bound_column, UNITS,
             worst_bound_column * UNITS, COLUMN_BOUND * UNITS);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
