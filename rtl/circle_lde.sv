// Mersenne-31 circle-FFT low-degree extension engine, blowup 2.
// Each column runs an inverse circle FFT, the 1/N scaling and two forward circle FFTs (coset 0, then coset 1) through
// four butterfly units, with buffers C, W0 and W1 and twiddle tables I, F0 and F1 in six single-port macros.
// The datapath moves only at edges of its clock gate, which the sequencer's `advance` opens. The macros, the ingress
// capture and table write registers and the egress buffer have gates of their own on the ungated root.
module circle_lde #(
  parameter int BUTTERFLY_UNITS = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tlast,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tlast,

  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  output logic         irq_done,

  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  localparam logic [1:0] BUFFER_C = 2'd0;
  localparam logic [1:0] BUFFER_W0 = 2'd1;
  localparam logic [1:0] BUFFER_W1 = 2'd2;
  localparam logic [1:0] TABLE_INVERSE = 2'd0;
  localparam logic [1:0] TABLE_FORWARD0 = 2'd1;
  localparam logic [1:0] TABLE_FORWARD1 = 2'd2;

  // The core logic reset comes from job_control, which adds the APB side's reset to this domain's own
  logic         core_reset_port_enable;
  /* verilator lint_off UNUSEDSIGNAL */
  logic         core_reset_rst_n;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         apb_port_enable;
  logic         apb_rst_n;
  logic         apb_ready;
  logic         core_ready;
  logic         port_enable;
  logic         rst_n;
  logic         job_req;
  logic [3:0]   job_cfg_log_size;
  logic         job_cfg_load;
  logic [15:0]  job_cfg_count;
  logic         job_ack;
  logic         job_done;
  logic [4:0]   job_done_error;
  logic [15:0]  job_done_columns;
  logic [3:0]   job_done_table_log_size;
  logic         done_ack;
  logic         job_start;
  logic         job_load;
  logic [3:0]   job_log_size;
  logic [15:0]  job_count;
  logic         job_end;
  logic [3:1]   job_error;
  logic [3:0]   table_log_size;
  logic [15:0]  columns_sent;

  // clocks
  logic         datapath_clk;
  logic         capture_clk;
  logic         table_write_clk;
  logic         egress_clk;
  logic         advance;
  logic         egress_gate_enable;

  // sequencer
  logic         c_release;
  logic         column_ready;
  logic         read_valid;
  logic [1:0]   read_buffer;
  logic [7:0]   read_address;
  logic         table_read;
  logic [1:0]   table_select;
  logic [7:0]   table_address;
  logic         word_valid;
  logic [1:0]   word_buffer;
  logic         word_forward_one;
  logic [1:0]   word_mode;
  logic         word_half;
  logic         word_inverse;
  logic         word_rotate;
  logic [1:0]   word_destination;
  logic [7:0]   word_address;
  logic         word_last;
  logic [2:0]   word_lane;

  // operands and results
  logic [123:0] inverse_twiddle;
  logic [123:0] forward_twiddle;
  logic [123:0] unit_a;
  logic [123:0] unit_b;
  logic [123:0] unit_twiddle;
  logic [3:0]   unit_inverse;
  logic [123:0] unit_sum;
  logic [123:0] unit_diff;
  logic         pair_valid;
  logic [1:0]   pair_mode;
  logic         pair_half;
  logic         pair_rotate;
  logic [1:0]   pair_destination;
  logic [7:0]   pair_address;
  logic         pair_last;
  logic         operand_busy;
  logic         write_valid;
  logic [1:0]   write_destination;
  logic [7:0]   write_address;
  logic         write_last;
  logic [247:0] write_data;
  logic         egress_word_next;
  logic         egress_word;
  logic         result_busy;
  logic [2:0]   egress_fill;

  // ingress writes
  logic         ingress_write_c;
  logic         ingress_write_inverse;
  logic         ingress_write_forward0;
  logic         ingress_write_forward1;
  logic [7:0]   ingress_address;
  logic [247:0] ingress_data;
  logic         table_gate_enable;
  logic [247:0] table_data;

  // macro ports
  logic [255:0] datapath_wdata;
  logic [255:0] ingress_wdata;
  logic [255:0] table_wdata;
  logic         c_read;
  logic         c_write;
  logic         c_enable;
  logic         c_we;
  logic [7:0]   c_addr;
  logic [255:0] c_wdata;
  logic [255:0] c_rdata;
  logic         w0_read;
  logic         w0_write;
  logic         w0_enable;
  logic [7:0]   w0_addr;
  logic [255:0] w0_rdata;
  logic         w1_read;
  logic         w1_write;
  logic         w1_enable;
  logic [7:0]   w1_addr;
  logic [255:0] w1_rdata;
  logic         table_request;
  logic         inverse_gate_enable;
  logic         inverse_enable;
  logic         inverse_write;
  logic [7:0]   inverse_addr;
  logic [255:0] inverse_rdata;
  logic         forward0_gate_enable;
  logic         forward0_enable;
  logic         forward0_write;
  logic [7:0]   forward0_addr;
  logic [255:0] forward0_rdata;
  logic         forward1_gate_enable;
  logic         forward1_enable;
  logic         forward1_write;
  logic [7:0]   forward1_addr;
  logic [255:0] forward1_rdata;
  logic         tile_c_clk;
  logic         tile_w0_clk;
  logic         tile_w1_clk;
  logic         twiddle_inv_clk;
  logic         twiddle_fwd0_clk;
  logic         twiddle_fwd1_clk;

  // Scan chains are stitched in the layout
  assign scan_out = 16'd0;

  // resets and control
  reset_sync u_core_reset (
    .clk         (core_clk),
    .test_mode   (test_mode),
    .reset_in_n  (core_rst_n),
    .port_enable (core_reset_port_enable),
    .rst_n       (core_reset_rst_n)
  );

  reset_sync u_apb_reset (
    .clk         (apb_pclk),
    .test_mode   (test_mode),
    .reset_in_n  (apb_presetn),
    .port_enable (apb_port_enable),
    .rst_n       (apb_rst_n)
  );

  apb_registers u_apb_registers (
    .clk                     (apb_pclk),
    .rst_n                   (apb_rst_n),
    .port_enable             (apb_port_enable),
    .apb_psel                (apb_psel),
    .apb_penable             (apb_penable),
    .apb_pwrite              (apb_pwrite),
    .apb_paddr               (apb_paddr),
    .apb_pwdata              (apb_pwdata),
    .apb_pstrb               (apb_pstrb),
    .apb_pprot               (apb_pprot),
    .apb_prdata              (apb_prdata),
    .apb_pready              (apb_pready),
    .apb_pslverr             (apb_pslverr),
    .irq_done                (irq_done),
    .apb_ready               (apb_ready),
    .core_ready              (core_ready),
    .job_req                 (job_req),
    .job_cfg_log_size        (job_cfg_log_size),
    .job_cfg_load            (job_cfg_load),
    .job_cfg_count           (job_cfg_count),
    .job_ack                 (job_ack),
    .job_done                (job_done),
    .job_done_error          (job_done_error),
    .job_done_columns        (job_done_columns),
    .job_done_table_log_size (job_done_table_log_size),
    .done_ack                (done_ack)
  );

  job_control u_job_control (
    .clk                     (core_clk),
    .test_mode               (test_mode),
    .core_rst_n              (core_rst_n),
    .core_reset_port_enable  (core_reset_port_enable),
    .apb_ready               (apb_ready),
    .job_req                 (job_req),
    .job_cfg_log_size        (job_cfg_log_size),
    .job_cfg_load            (job_cfg_load),
    .job_cfg_count           (job_cfg_count),
    .job_ack                 (job_ack),
    .job_done                (job_done),
    .job_done_error          (job_done_error),
    .job_done_columns        (job_done_columns),
    .job_done_table_log_size (job_done_table_log_size),
    .done_ack                (done_ack),
    .core_ready              (core_ready),
    .port_enable             (port_enable),
    .rst_n                   (rst_n),
    .job_start               (job_start),
    .job_load                (job_load),
    .job_log_size            (job_log_size),
    .job_count               (job_count),
    .job_end                 (job_end),
    .job_error               (job_error),
    .job_columns             (columns_sent),
    .table_log_size          (table_log_size)
  );

  // clock gates
  clock_gate u_gate_datapath (
    .clk         (core_clk),
    .enable      (advance),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  clock_gate u_gate_ingress (
    .clk         (core_clk),
    .enable      (s_axis_tready),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  clock_gate u_gate_table_write (
    .clk         (core_clk),
    .enable      (table_gate_enable),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (table_write_clk)
  );

  clock_gate u_gate_egress (
    .clk         (core_clk),
    .enable      (egress_gate_enable),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (egress_clk)
  );

  // streams
  stream_ingress u_ingress (
    .clk               (core_clk),
    .capture_clk       (capture_clk),
    .table_clk         (table_write_clk),
    .rst_n             (rst_n),
    .port_enable       (port_enable),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tlast      (s_axis_tlast),
    .job_start         (job_start),
    .job_load          (job_load),
    .job_log_size      (job_log_size),
    .job_count         (job_count),
    .job_end           (job_end),
    .job_error         (job_error),
    .table_log_size    (table_log_size),
    .columns_sent      (columns_sent),
    .c_release         (c_release),
    .column_ready      (column_ready),
    .write_c           (ingress_write_c),
    .write_inverse     (ingress_write_inverse),
    .write_forward0    (ingress_write_forward0),
    .write_forward1    (ingress_write_forward1),
    .write_address     (ingress_address),
    .write_data        (ingress_data),
    .table_gate_enable (table_gate_enable),
    .table_data        (table_data)
  );

  stream_egress u_egress (
    .clk              (core_clk),
    .egress_clk       (egress_clk),
    .rst_n            (rst_n),
    .port_enable      (port_enable),
    .job_start        (job_start),
    .advance          (advance),
    .egress_word_next (egress_word_next),
    .egress_word      (egress_word),
    .word_last        (write_last),
    .word_data        (write_data),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (m_axis_tready),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tlast     (m_axis_tlast),
    .fill             (egress_fill),
    .columns_sent     (columns_sent),
    .gate_enable      (egress_gate_enable)
  );

  // datapath
  layer_sequencer u_sequencer (
    .clk              (core_clk),
    .datapath_clk     (datapath_clk),
    .rst_n            (rst_n),
    .log_size         (job_log_size),
    .column_ready     (column_ready),
    .operand_busy     (operand_busy),
    .result_busy      (result_busy),
    .egress_word_next (egress_word_next),
    .egress_word      (egress_word),
    .egress_fill      (egress_fill),
    .advance          (advance),
    .c_release        (c_release),
    .read_valid       (read_valid),
    .read_buffer      (read_buffer),
    .read_address     (read_address),
    .table_read       (table_read),
    .table_select     (table_select),
    .table_address    (table_address),
    .word_valid       (word_valid),
    .word_buffer      (word_buffer),
    .word_forward_one (word_forward_one),
    .word_mode        (word_mode),
    .word_half        (word_half),
    .word_inverse     (word_inverse),
    .word_rotate      (word_rotate),
    .word_destination (word_destination),
    .word_address     (word_address),
    .word_last        (word_last),
    .word_lane        (word_lane)
  );

  twiddle_select u_twiddle_select_inverse (
    .clk          (datapath_clk),
    .first_rdata  (inverse_rdata),
    .second_rdata (inverse_rdata),
    .second       (1'b0),
    .mode         (word_mode),
    .lane         (word_lane),
    .twiddle      (inverse_twiddle)
  );

  twiddle_select u_twiddle_select_forward (
    .clk          (datapath_clk),
    .first_rdata  (forward0_rdata),
    .second_rdata (forward1_rdata),
    .second       (word_forward_one),
    .mode         (word_mode),
    .lane         (word_lane),
    .twiddle      (forward_twiddle)
  );

  operand_shuffle u_operand_shuffle (
    .clk              (datapath_clk),
    .rst_n            (rst_n),
    .c_rdata          (c_rdata),
    .w0_rdata         (w0_rdata),
    .w1_rdata         (w1_rdata),
    .word_valid       (word_valid),
    .word_buffer      (word_buffer),
    .word_mode        (word_mode),
    .word_half        (word_half),
    .word_inverse     (word_inverse),
    .word_rotate      (word_rotate),
    .word_destination (word_destination),
    .word_address     (word_address),
    .word_last        (word_last),
    .inverse_twiddle  (inverse_twiddle),
    .forward_twiddle  (forward_twiddle),
    .unit_a           (unit_a),
    .unit_b           (unit_b),
    .unit_twiddle     (unit_twiddle),
    .unit_inverse     (unit_inverse),
    .pair_valid       (pair_valid),
    .pair_mode        (pair_mode),
    .pair_half        (pair_half),
    .pair_rotate      (pair_rotate),
    .pair_destination (pair_destination),
    .pair_address     (pair_address),
    .pair_last        (pair_last),
    .busy             (operand_busy)
  );

  for (genvar u = 0; u < BUTTERFLY_UNITS; u++) begin : g_unit
    butterfly_unit u_butterfly (
      .clk        (datapath_clk),
      .a_in       (unit_a[31 * u +: 31]),
      .b_in       (unit_b[31 * u +: 31]),
      .twiddle_in (unit_twiddle[31 * u +: 31]),
      .inverse_in (unit_inverse[u]),
      .sum_out    (unit_sum[31 * u +: 31]),
      .diff_out   (unit_diff[31 * u +: 31])
    );
  end

  result_shuffle u_result_shuffle (
    .clk               (datapath_clk),
    .rst_n             (rst_n),
    .log_size          (job_log_size),
    .pair_valid        (pair_valid),
    .pair_mode         (pair_mode),
    .pair_half         (pair_half),
    .pair_rotate       (pair_rotate),
    .pair_destination  (pair_destination),
    .pair_address      (pair_address),
    .pair_last         (pair_last),
    .unit_sum          (unit_sum),
    .unit_diff         (unit_diff),
    .write_valid       (write_valid),
    .write_destination (write_destination),
    .write_address     (write_address),
    .write_last        (write_last),
    .write_data        (write_data),
    .egress_word_next  (egress_word_next),
    .egress_word       (egress_word),
    .busy              (result_busy)
  );

  // lane bit 31 is always zero in the macros
  for (genvar l = 0; l < 8; l++) begin : g_lane
    assign datapath_wdata[32 * l +: 32] = {1'b0, write_data[31 * l +: 31]};
    assign ingress_wdata[32 * l +: 32] = {1'b0, ingress_data[31 * l +: 31]};
    assign table_wdata[32 * l +: 32] = {1'b0, table_data[31 * l +: 31]};
  end

  // Buffer ports. The sequencer's schedule never reads and writes one macro at one edge, and the ingress writes C only
  // while the datapath has handed it back.
  assign c_read = read_valid & (read_buffer == BUFFER_C);
  assign c_write = write_valid & (write_destination == BUFFER_C);
  assign c_enable = (advance & (c_read | c_write)) | ingress_write_c;
  assign c_we = c_write | ingress_write_c;
  assign c_addr = ingress_write_c ? ingress_address : (c_write ? write_address : read_address);
  assign c_wdata = ingress_write_c ? ingress_wdata : datapath_wdata;

  assign w0_read = read_valid & (read_buffer == BUFFER_W0);
  assign w0_write = write_valid & (write_destination == BUFFER_W0);
  assign w0_enable = advance & (w0_read | w0_write);
  assign w0_addr = w0_write ? write_address : read_address;

  assign w1_read = read_valid & (read_buffer == BUFFER_W1);
  assign w1_write = write_valid & (write_destination == BUFFER_W1);
  assign w1_enable = advance & (w1_read | w1_write);
  assign w1_addr = w1_write ? write_address : read_address;

  always @(posedge core_clk) begin
    if (rst_n) begin
      assert (!(advance && c_read && c_write));
      assert (!(ingress_write_c && advance && (c_read || c_write)));
      assert (!(advance && w0_read && w0_write));
      assert (!(advance && w1_read && w1_write));
    end
  end

  // Twiddle table ports. Their registers sit beside each table, so the table samples a read one advance edge after
  // the buffers, and an ingress write one edge after the C writes.
  assign table_request = read_valid & table_read;

  twiddle_port u_port_twiddle_inv (
    .clk           (core_clk),
    .datapath_clk  (datapath_clk),
    .write_clk     (table_write_clk),
    .rst_n         (rst_n),
    .advance       (advance),
    .read_request  (table_request & (table_select == TABLE_INVERSE)),
    .read_address  (table_address),
    .write_request (ingress_write_inverse),
    .write_address (ingress_address),
    .gate_enable   (inverse_gate_enable),
    .enable        (inverse_enable),
    .write         (inverse_write),
    .address       (inverse_addr)
  );

  twiddle_port u_port_twiddle_fwd0 (
    .clk           (core_clk),
    .datapath_clk  (datapath_clk),
    .write_clk     (table_write_clk),
    .rst_n         (rst_n),
    .advance       (advance),
    .read_request  (table_request & (table_select == TABLE_FORWARD0)),
    .read_address  (table_address),
    .write_request (ingress_write_forward0),
    .write_address (ingress_address),
    .gate_enable   (forward0_gate_enable),
    .enable        (forward0_enable),
    .write         (forward0_write),
    .address       (forward0_addr)
  );

  twiddle_port u_port_twiddle_fwd1 (
    .clk           (core_clk),
    .datapath_clk  (datapath_clk),
    .write_clk     (table_write_clk),
    .rst_n         (rst_n),
    .advance       (advance),
    .read_request  (table_request & (table_select == TABLE_FORWARD1)),
    .read_address  (table_address),
    .write_request (ingress_write_forward1),
    .write_address (ingress_address),
    .gate_enable   (forward1_gate_enable),
    .enable        (forward1_enable),
    .write         (forward1_write),
    .address       (forward1_addr)
  );

  // macro clock gates
  clock_gate u_gate_tile_c (
    .clk         (core_clk),
    .enable      (c_enable),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (tile_c_clk)
  );

  clock_gate u_gate_tile_w0 (
    .clk         (core_clk),
    .enable      (w0_enable),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (tile_w0_clk)
  );

  clock_gate u_gate_tile_w1 (
    .clk         (core_clk),
    .enable      (w1_enable),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (tile_w1_clk)
  );

  clock_gate u_gate_twiddle_inv (
    .clk         (core_clk),
    .enable      (inverse_gate_enable),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (twiddle_inv_clk)
  );

  clock_gate u_gate_twiddle_fwd0 (
    .clk         (core_clk),
    .enable      (forward0_gate_enable),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (twiddle_fwd0_clk)
  );

  clock_gate u_gate_twiddle_fwd1 (
    .clk         (core_clk),
    .enable      (forward1_gate_enable),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (twiddle_fwd1_clk)
  );

  // macros
  sram_256x256 u_tile_c (
    .clk   (tile_c_clk),
    .ce    (c_enable),
    .we    (c_we),
    .addr  (c_addr),
    .wdata (c_wdata),
    .rdata (c_rdata)
  );

  sram_256x256 u_tile_w0 (
    .clk   (tile_w0_clk),
    .ce    (w0_enable),
    .we    (w0_write),
    .addr  (w0_addr),
    .wdata (datapath_wdata),
    .rdata (w0_rdata)
  );

  sram_256x256 u_tile_w1 (
    .clk   (tile_w1_clk),
    .ce    (w1_enable),
    .we    (w1_write),
    .addr  (w1_addr),
    .wdata (datapath_wdata),
    .rdata (w1_rdata)
  );

  sram_256x256 u_twiddle_inv (
    .clk   (twiddle_inv_clk),
    .ce    (inverse_enable),
    .we    (inverse_write),
    .addr  (inverse_addr),
    .wdata (table_wdata),
    .rdata (inverse_rdata)
  );

  sram_256x256 u_twiddle_fwd0 (
    .clk   (twiddle_fwd0_clk),
    .ce    (forward0_enable),
    .we    (forward0_write),
    .addr  (forward0_addr),
    .wdata (table_wdata),
    .rdata (forward0_rdata)
  );

  sram_256x256 u_twiddle_fwd1 (
    .clk   (twiddle_fwd1_clk),
    .ce    (forward1_enable),
    .we    (forward1_write),
    .addr  (forward1_addr),
    .wdata (table_wdata),
    .rdata (forward1_rdata)
  );

endmodule
