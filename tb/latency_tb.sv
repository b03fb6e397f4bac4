// Read-to-write latency of circle_lde, measured from the macro models' access log

module latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import sram_trace_pkg::*;

  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_CONFIG = 12'h008;
  localparam logic [11:0] ADDR_COUNT = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_ERROR = 12'h014;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h018;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h01C;
  localparam int LATENCY_BOUND = 13;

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
    #3000000;
    fail("watchdog");
  end

  // Vectors
  logic [255:0] twiddle_words [0:767];
  logic [255:0] input_words [0:1023];
  logic [255:0] output_words [0:2047];

  // Source and sink
  logic [255:0] source_data [$];
  bit source_last [$];
  logic [255:0] expect_data [$];
  bit expect_last [$];
  int output_beats = 0;

  always @(posedge core_clk) begin : streams
    if (s_axis_tvalid && s_axis_tready) begin
      void'(source_data.pop_front());
      void'(source_last.pop_front());
    end
    if (m_axis_tvalid && m_axis_tready) begin
      if (expect_data.size() == 0) fail("unexpected output beat");
      if (m_axis_tdata !== expect_data[0] || m_axis_tlast !== expect_last[0])
        fail($sformatf("output beat %0d: expected %h tlast %b, got %h tlast %b", output_beats, expect_data[0],
                       expect_last[0], m_axis_tdata, m_axis_tlast));
      void'(expect_data.pop_front());
      void'(expect_last.pop_front());
      output_beats++;
    end
    m_axis_tready <= core_rst_n;
    if (source_data.size() > 0) begin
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

  task automatic run_job(input bit load, input int log_size);
    logic [31:0] value;
    apb_write(ADDR_CONFIG, {23'd0, load, 4'd0, 4'(log_size)});
    apb_write(ADDR_COUNT, 32'h1);
    apb_write(ADDR_CONTROL, 32'h1);
    for (int cycle = 0; cycle < 200000 && !irq_done; cycle++) @(posedge apb_pclk);
    if (!irq_done) fail($sformatf("n=%0d %s: no irq_done", log_size, load ? "load" : "column"));
    apb_access(1'b0, ADDR_ERROR, '0, value);
    if (value != 0) fail($sformatf("n=%0d %s: ERROR 0x%02h", log_size, load ? "load" : "column", value));
    apb_write(ADDR_IRQ_STATUS, 32'h1);
    if (expect_data.size() != 0) fail("output beats missing");
  endtask

  // Access log analysis
  function automatic bit has_text(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  // 0 C, 1 W0, 2 W1, -1 a twiddle table
  function automatic int buffer_of(string name);
    if (has_text(name, "u_tile_c")) return 0;
    if (has_text(name, "u_tile_w0")) return 1;
    if (has_text(name, "u_tile_w1")) return 2;
    return -1;
  endfunction

  int worst_latency = 0;
  bit detail = 1'b0;
  int turnaround_slots = 11;

  // A load writes each table exactly once per word, in address order, and touches no tile buffer
  function automatic void check_load_writes(input int log_size);
    string tables [3];
    int expected_address [3];
    int words;
    words = 1 << (log_size - 3);
    tables = '{"u_twiddle_inv", "u_twiddle_fwd0", "u_twiddle_fwd1"};
    expected_address = '{0, 0, 0};
    foreach (log_stamp[i]) begin
      int table_index;
      table_index = -1;
      foreach (tables[t]) if (has_text(log_name[i], tables[t])) table_index = t;
      if (!log_write[i]) continue;
      if (table_index < 0) begin
        fail($sformatf("n=%0d: load wrote %s", log_size, log_name[i]));
        return;
      end
      if (log_addr[i] != expected_address[table_index])
        fail($sformatf("n=%0d: load wrote %s word %0d, expected word %0d", log_size, tables[table_index],
                       log_addr[i], expected_address[table_index]));
      expected_address[table_index]++;
    end
    foreach (tables[t])
      if (expected_address[t] != words)
        fail($sformatf("n=%0d: load wrote %0d words of %s, expected %0d", log_size, expected_address[t], tables[t],
                       words));
    $display("n=%0d: load wrote %0d words into each table", log_size, words);
  endfunction

  task automatic measure(input int log_size);
    int words;
    int layers;
    int ingress_left;
    longint read_stamp [$];
    int read_addr [$];
    int read_buffer [$];
    longint write_stamp [$];
    int write_addr [$];
    int write_buffer [$];
    int worst_by_class [4];
    int best_by_class [4];
    int pairs_by_class [4];
    string class_names [4];
    string group_names [4];
    int worst_by_stride [11];
    int best_by_stride [11];
    int pairs_by_stride [11];

    words = 1 << (log_size - 3);
    layers = 3 * log_size;

    // Load the tables, then log one column
    $readmemh($sformatf("tests/cases/n%02d_twiddles.hex", log_size), twiddle_words);
    $readmemh($sformatf("tests/cases/n%02d_input.hex", log_size), input_words);
    $readmemh($sformatf("tests/cases/n%02d_output.hex", log_size), output_words);
    for (int beat = 0; beat < 3 * words; beat++) begin
      source_data.push_back(twiddle_words[beat]);
      source_last.push_back(beat == 3 * words - 1);
    end
    log_stamp.delete();
    log_name.delete();
    log_write.delete();
    log_addr.delete();
    enable = 1'b1;
    run_job(1'b1, log_size);
    enable = 1'b0;
    check_load_writes(log_size);
    for (int beat = 0; beat < words; beat++) begin
      source_data.push_back(input_words[beat]);
      source_last.push_back(beat == words - 1);
    end
    for (int beat = 0; beat < 2 * words; beat++) begin
      expect_data.push_back(output_words[beat]);
      expect_last.push_back(beat == 2 * words - 1);
    end
    log_stamp.delete();
    log_name.delete();
    log_write.delete();
    log_addr.delete();
    enable = 1'b1;
    run_job(1'b0, log_size);
    enable = 1'b0;

    // Split the log into datapath reads and writes; the first writes into C are the column's input
    ingress_left = words;
    foreach (log_stamp[i]) begin
      int buffer;
      buffer = buffer_of(log_name[i]);
      if (buffer < 0) continue;
      if (log_write[i]) begin
        if (buffer == 0 && ingress_left > 0) begin
          ingress_left--;
          continue;
        end
        write_stamp.push_back(log_stamp[i]);
        write_addr.push_back(log_addr[i]);
        write_buffer.push_back(buffer);
      end
      else begin
        read_stamp.push_back(log_stamp[i]);
        read_addr.push_back(log_addr[i]);
        read_buffer.push_back(buffer);
      end
    end
    if (read_stamp.size() != layers * words)
      fail($sformatf("n=%0d: %0d buffer reads logged, expected %0d (%0d layers of %0d words)", log_size,
                     read_stamp.size(), layers * words, layers, words));
    if (write_stamp.size() != (layers - 2) * words)
      fail($sformatf("n=%0d: %0d buffer writes logged, expected %0d", log_size, write_stamp.size(),
                     (layers - 2) * words));

    class_names = '{"1", "2", "4", "8 and up"};
    group_names = '{"words", "words", "words", "word pairs"};
    foreach (worst_by_class[i]) begin
      worst_by_class[i] = 0;
      best_by_class[i] = 1 << 30;
      pairs_by_class[i] = 0;
    end
    foreach (worst_by_stride[i]) begin
      worst_by_stride[i] = 0;
      best_by_stride[i] = 1 << 30;
      pairs_by_stride[i] = 0;
    end

    // Layer by layer: inverse strides 1 up, then each coset's strides N/2 down; coset layers of stride 1 feed the
    // egress and are not written back
    for (int layer = 0; layer < layers; layer++) begin
      int stride;
      int write_chunk;
      int class_index;
      int distance;
      longint read_at [int];
      longint write_at [int];
      if (layer < log_size) begin
        stride = 1 << layer;
        write_chunk = layer;
      end
      else begin
        stride = 1 << (log_size - 1 - (layer - log_size) % log_size);
        write_chunk = (layer < 2 * log_size) ? layer : layer - 1;
      end
      if (layer >= log_size && stride == 1) continue;
      class_index = (stride >= 8) ? 3 : $clog2(stride);

      for (int i = layer * words; i < (layer + 1) * words; i++) begin
        if (read_buffer[i] != read_buffer[layer * words])
          fail($sformatf("n=%0d layer %0d reads from two buffers", log_size, layer));
        if (read_at.exists(read_addr[i])) fail($sformatf("n=%0d layer %0d reads word %0d twice", log_size, layer,
                                                         read_addr[i]));
        read_at[read_addr[i]] = read_stamp[i];
      end
      for (int i = write_chunk * words; i < (write_chunk + 1) * words; i++) begin
        if (write_buffer[i] != write_buffer[write_chunk * words])
          fail($sformatf("n=%0d layer %0d writes into two buffers", log_size, layer));
        if (write_at.exists(write_addr[i]))
          fail($sformatf("n=%0d layer %0d writes word %0d twice", log_size, layer, write_addr[i]));
        write_at[write_addr[i]] = write_stamp[i];
      end
      if (read_at.num() != words || write_at.num() != words)
        fail($sformatf("n=%0d layer %0d: %0d words read and %0d written of %0d", log_size, layer, read_at.num(),
                       write_at.num(), words));

      // Butterflies: one word for strides 1, 2 and 4, words w and w + s/8 above
      distance = (stride >= 8) ? stride / 8 : 0;
      for (int word = 0; word < words; word++) begin
        longint first_read;
        longint last_write;
        longint span;
        int latency;
        if (distance > 0 && (word / distance) % 2 == 1) continue;
        first_read = read_at[word];
        last_write = write_at[word];
        if (distance > 0) begin
          if (read_at[word + distance] < first_read) first_read = read_at[word + distance];
          if (write_at[word + distance] > last_write) last_write = write_at[word + distance];
        end
        span = last_write - first_read;
        if (span <= 0 || span % core_period_ps != 0)
          fail($sformatf("n=%0d layer %0d word %0d: read at %0d ps, write at %0d ps", log_size, layer, word,
                         first_read, last_write));
        latency = int'(span / core_period_ps);
        if (latency > worst_by_stride[$clog2(stride)]) worst_by_stride[$clog2(stride)] = latency;
        if (latency < best_by_stride[$clog2(stride)]) best_by_stride[$clog2(stride)] = latency;
        pairs_by_stride[$clog2(stride)]++;
        if (latency > worst_by_class[class_index]) worst_by_class[class_index] = latency;
        if (latency < best_by_class[class_index]) best_by_class[class_index] = latency;
        pairs_by_class[class_index]++;
      end
    end

    foreach (worst_by_class[i]) begin
      if (pairs_by_class[i] == 0) fail($sformatf("n=%0d: no butterfly of stride %s measured", log_size,
                                                 class_names[i]));
      $display("n=%0d stride %s: read-to-write latency %0d to %0d cycles over %0d %s", log_size, class_names[i],
               best_by_class[i], worst_by_class[i], pairs_by_class[i], group_names[i]);
      if (worst_by_class[i] > worst_latency) worst_latency = worst_by_class[i];
    end

    if (detail) begin
      foreach (worst_by_stride[i])
        if (pairs_by_stride[i] > 0)
          $display("n=%0d single stride %0d: read-to-write latency %0d to %0d cycles over %0d butterfly groups",
                   log_size, 1 << i, best_by_stride[i], worst_by_stride[i], pairs_by_stride[i]);
      report_turnaround(log_size, read_stamp, write_stamp);
    end
  endtask

  // Layer turnaround, from the first and last access of each layer. Every layer reads the tile that the layer
  // before it wrote, except coset 1's first layer, which reads C right after coset 0's last layer has fed the egress.
  task automatic report_turnaround(input int log_size, input longint read_stamp [$], input longint write_stamp [$]);
    int words;
    int layers;
    int chunk [$];
    int slots_low;
    int slots_high;
    int after_write_low;
    int after_write_high;
    int to_write_low;
    int to_write_high;
    int turnarounds;
    int coset_slots;
    longint empty_slots;

    words = 1 << (log_size - 3);
    layers = 3 * log_size;

    // Write chunk of each layer, or -1 for the two layers that feed the egress
    for (int layer = 0; layer < layers; layer++) begin
      if (layer == 2 * log_size - 1 || layer == layers - 1) chunk.push_back(-1);
      else chunk.push_back((layer < 2 * log_size) ? layer : layer - 1);
    end

    slots_low = 1 << 30;
    slots_high = -1;
    after_write_low = 1 << 30;
    after_write_high = -1;
    to_write_low = 1 << 30;
    to_write_high = -1;
    turnarounds = 0;
    coset_slots = -1;
    empty_slots = 0;
    for (int layer = 0; layer + 1 < layers; layer++) begin
      longint last_read;
      longint next_read;
      int slots;
      last_read = read_stamp[layer * words];
      for (int i = layer * words; i < (layer + 1) * words; i++)
        if (read_stamp[i] > last_read) last_read = read_stamp[i];
      next_read = read_stamp[(layer + 1) * words];
      for (int i = (layer + 1) * words; i < (layer + 2) * words; i++)
        if (read_stamp[i] < next_read) next_read = read_stamp[i];
      slots = int'((next_read - last_read) / core_period_ps) - 1;
      empty_slots += slots;

      if (chunk[layer] < 0) begin
        coset_slots = slots;
        if (slots != 0)
          fail($sformatf("n=%0d: coset 1's first layer starts %0d empty slots after coset 0's last, expected none",
                         log_size, slots));
        continue;
      end

      begin
        longint last_write;
        longint next_write;
        int after_write;
        int to_write;
        last_write = write_stamp[chunk[layer] * words];
        for (int i = chunk[layer] * words; i < (chunk[layer] + 1) * words; i++)
          if (write_stamp[i] > last_write) last_write = write_stamp[i];
        after_write = int'((next_read - last_write) / core_period_ps);
        if (after_write < 1)
          fail($sformatf("n=%0d layer %0d: the next layer reads %0d edges after the last write", log_size, layer,
                         after_write));
        if (slots != turnaround_slots)
          fail($sformatf("n=%0d layer %0d: %0d empty read slots before the next layer, expected %0d", log_size, layer,
                         slots, turnaround_slots));
        if (slots < slots_low) slots_low = slots;
        if (slots > slots_high) slots_high = slots;
        if (after_write < after_write_low) after_write_low = after_write;
        if (after_write > after_write_high) after_write_high = after_write;
        turnarounds++;

        // The next layer's first write, unless it feeds the egress
        if (chunk[layer + 1] >= 0) begin
          next_write = write_stamp[chunk[layer + 1] * words];
          for (int i = chunk[layer + 1] * words; i < (chunk[layer + 1] + 1) * words; i++)
            if (write_stamp[i] < next_write) next_write = write_stamp[i];
          to_write = int'((next_write - last_read) / core_period_ps);
          if (to_write < to_write_low) to_write_low = to_write;
          if (to_write > to_write_high) to_write_high = to_write;
        end
      end
    end

    if (turnarounds != layers - 2 || coset_slots < 0)
      fail($sformatf("n=%0d: %0d layer turnarounds measured, expected %0d", log_size, turnarounds, layers - 2));
    $write("n=%0d layer turnaround: %0d to %0d empty read slots after %0d layers, ", log_size, slots_low, slots_high,
           turnarounds);
    $write("next read %0d to %0d edges after the last write, ", after_write_low, after_write_high);
    $display("next layer's first write %0d to %0d edges after the last read", to_write_low, to_write_high);
    $display("n=%0d coset 1 after coset 0: %0d empty read slots; %0d empty slots in the column's %0d cycles of reads",
             log_size, coset_slots, empty_slots, layers * words + empty_slots);
  endtask

  initial begin : main
    #40;
    apb_presetn = 1'b1;
    #3.3;
    core_rst_n = 1'b1;
    #200;
    apb_write(ADDR_IRQ_ENABLE, 32'h1);

    // +detail measures every size, and adds single strides and the layer turnaround
    detail = $test$plusargs("detail");
    void'($value$plusargs("turnaround_slots=%d", turnaround_slots));
    measure(4);
    if (detail) for (int log_size = 5; log_size <= 10; log_size++) measure(log_size);
    measure(11);
    $display("FIGURE latency_cycles %0d", worst_latency);
    if (worst_latency > LATENCY_BOUND)
      fail($sformatf("read-to-write latency %0d cycles exceeds the bound of %0d", worst_latency, LATENCY_BOUND));
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
