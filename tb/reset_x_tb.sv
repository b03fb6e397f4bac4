// Four-state power-up of circle_lde: no control output is unknown once both resets have been applied

module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD_NS = 0.889;
  localparam real APB_PERIOD_NS = 10.0;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  logic [255:0] s_axis_tdata = '0;
  logic s_axis_tlast = 1'b0;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  wire [255:0] m_axis_tdata;
  wire m_axis_tlast;
  logic apb_pclk = 1'b0;
  logic apb_presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [2:0] apb_pprot = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire irq_done;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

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

  // Clocks from time zero, the APB clock at an odd phase
  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #3.217;
    forever begin
      apb_pclk = 1'b1;
      #(APB_PERIOD_NS / 2.0);
      apb_pclk = 1'b0;
      #(APB_PERIOD_NS / 2.0);
    end
  end

  // Each domain is judged from the third edge after its reset pin rises, when its synchronized reset lets go
  int errors = 0;
  int core_edges_after = -1;
  int apb_edges_after = -1;
  bit core_checked = 1'b0;
  bit apb_checked = 1'b0;

  task automatic report(input string name, input string domain);
    errors++;
    if (errors <= 20) $display("%0t ps: %s is unknown (%s domain)", $time, name, domain);
  endtask

  task automatic check_outputs();
    if (core_checked) begin
      if ($isunknown(s_axis_tready)) report("s_axis_tready", "core");
      if ($isunknown(m_axis_tvalid)) report("m_axis_tvalid", "core");
      if ($isunknown(m_axis_tlast)) report("m_axis_tlast", "core");
      if ($isunknown(scan_out)) report("scan_out", "core");
    end
    if (apb_checked) begin
      if ($isunknown(apb_pready)) report("apb_pready", "APB");
      if ($isunknown(apb_pslverr)) report("apb_pslverr", "APB");
      if ($isunknown(irq_done)) report("irq_done", "APB");
    end
  endtask

  always @(posedge core_clk) begin
    if (core_edges_after >= 0) core_edges_after++;
    if (core_edges_after > 3) core_checked = 1'b1;
  end

  always @(posedge apb_pclk) begin
    if (apb_edges_after >= 0) apb_edges_after++;
    if (apb_edges_after > 3) apb_checked = 1'b1;
  end

  // Sample between edges too, so that a value that is unknown for part of a cycle is seen
  always @(core_clk or apb_pclk) begin
    #0.2;
    check_outputs();
  end

  // Each reset at the specification's minimum (five APB periods for the core, two for APB) unless a run asks for
  // another length
  real core_reset_ns = 5.0 * APB_PERIOD_NS + 0.01;
  real apb_reset_ns = 2.0 * APB_PERIOD_NS + 0.01;

  initial begin
    if ($value$plusargs("core_reset_ns=%f", core_reset_ns)) $display("core reset held for %0.3f ns", core_reset_ns);
    #(core_reset_ns);
    core_rst_n = 1'b1;
    core_edges_after = 0;
  end

  initial begin
    if ($value$plusargs("apb_reset_ns=%f", apb_reset_ns)) $display("APB reset held for %0.3f ns", apb_reset_ns);
    #(apb_reset_ns);
    apb_presetn = 1'b1;
    apb_edges_after = 0;
  end

  initial begin
    int core_cycles;
    logic [31:0] read_data;
    wait (core_rst_n && apb_presetn);

    // Some hundred cycles of both clocks with nothing to do
    core_cycles = 300;
    repeat (core_cycles) @(posedge core_clk);

    // One APB read of the ID register
    @(posedge apb_pclk);
    #1;
    apb_psel = 1'b1;
    apb_paddr = 12'h000;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;
    repeat (10) begin
      @(posedge apb_pclk);
      if (apb_pready === 1'b1) break;
    end
    read_data = apb_prdata;
    if (apb_pready !== 1'b1) begin
      $display("APB read of ID: no apb_pready");
      errors++;
    end
    else if (read_data !== 32'h4C44_4531 || apb_pslverr !== 1'b0) begin
      $display("APB read of ID: 0x%08h, PSLVERR %b", read_data, apb_pslverr);
      errors++;
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (100) @(posedge core_clk);
    repeat (3) @(posedge apb_pclk);

    if (!core_checked || !apb_checked) begin
      $display("the checks never started");
      errors++;
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d unknown samples or read errors", errors);
    $finish;
  end

endmodule
