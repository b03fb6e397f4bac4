// Scan shift through the netlist's 16 chains, both clocks from one tester edge at 10 ns
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int MAX_SHIFTS = 8192;

  logic        tester_clk;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic [15:0] pattern [MAX_SHIFTS];
  string       pattern_file;
  int          shifts;

  // Shift mode: scan enabled, reset synchronizers bypassed, both resets released, functional inputs quiet
  circle_lde u_dut (
    .core_clk      (tester_clk),
    .core_rst_n    (1'b1),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .s_axis_tdata  (256'd0),
    .s_axis_tlast  (1'b0),
    .m_axis_tvalid (),
    .m_axis_tready (1'b0),
    .m_axis_tdata  (),
    .m_axis_tlast  (),
    .apb_pclk      (tester_clk),
    .apb_presetn   (1'b1),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_pstrb     (4'd0),
    .apb_pprot     (3'd0),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .irq_done      (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Shifting
  // scan_in changes and scan_out is sampled at the falling edge, half a cycle from each shift edge.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("shifts=%d", shifts)) begin
      $fatal(1, "scan_shift_tb: give +pattern=FILE and +shifts=N");
    end
    if (shifts >= MAX_SHIFTS) begin
      $fatal(1, "scan_shift_tb: at most %0d shifts", MAX_SHIFTS - 1);
    end
    $readmemh(pattern_file, pattern, 0, shifts);

    tester_clk = 1'b0;
    scan_in = pattern[0];
    for (int shift = 1; shift <= shifts; shift++) begin
      #5 tester_clk = 1'b1;
      #5 tester_clk = 1'b0;
      $display("SCAN %0d %b", shift, scan_out);
      scan_in = pattern[shift];
    end
    $finish;
  end

endmodule
