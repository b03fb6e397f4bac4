// APB4 register file and the APB side of the job handshake. Every access takes one wait state, and its write takes
// effect at the same edge that registers PREADY, PRDATA and PSLVERR. An accepted START waits as pending until we see
// the core out of reset and both handshakes idle, then raises job_req on the held CONFIG and COUNT. The job ends when
// job_done is seen, or with CORE_RESET when core_ready falls while the job is issued.

module apb_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_enable,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  // No register has bits in the upper half word, and PPROT is ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq_done,
  output logic        apb_ready,
  input  logic        core_ready,
  output logic        job_req,
  output logic [3:0]  job_cfg_log_size,
  output logic        job_cfg_load,
  output logic [15:0] job_cfg_count,
  input  logic        job_ack,
  input  logic        job_done,
  input  logic [4:0]  job_done_error,
  input  logic [15:0] job_done_columns,
  input  logic [3:0]  job_done_table_log_size,
  output logic        done_ack
);

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_CONFIG = 12'h008;
  localparam logic [11:0] ADDRESS_COUNT = 12'h00C;
  localparam logic [11:0] ADDRESS_STATUS = 12'h010;
  localparam logic [11:0] ADDRESS_ERROR = 12'h014;
  localparam logic [11:0] ADDRESS_IRQ_STATUS = 12'h018;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h01C;
  localparam logic [31:0] IDENTIFIER = 32'h4C44_4531;
  localparam logic [4:0] ERROR_CORE_RESET = 5'b10000;

  logic        core_ready_seen;
  logic        job_ack_seen;
  logic        job_done_seen;
  logic        access;
  logic        write_access;
  logic        reserved;
  logic        start_write;
  logic        size_legal;
  logic        start_legal;
  logic        start_accept;
  logic        start_refused;
  logic        config_refused;
  logic        irq_clear;
  logic [31:0] read_data;
  logic        busy;
  logic        pending;
  logic        channel_idle;
  logic        issue;
  logic        done_event;
  logic        core_lost;
  logic [4:0]  error_flags;
  logic [15:0] columns_sent;
  logic [3:0]  table_log_size;
  logic        irq_status;
  logic        irq_enable;

  // Crossings from the core domain
  sync_cell u_core_ready_sync (
    .clk      (clk),
    .data_in  (core_ready),
    .data_out (core_ready_seen)
  );

  sync_cell u_job_ack_sync (
    .clk      (clk),
    .data_in  (job_ack),
    .data_out (job_ack_seen)
  );

  sync_cell u_job_done_sync (
    .clk      (clk),
    .data_in  (job_done),
    .data_out (job_done_seen)
  );

  // apb_ready falls at the edge that asserts our logic reset, so the core's own reset has reached our core_ready
  // synchronizer by the time our logic leaves reset. A START right after our reset then waits for the core.
  always_ff @(posedge clk) begin
    apb_ready <= port_enable & rst_n;
  end

  // Address decode
  assign access = apb_psel & apb_penable & !apb_pready & port_enable;
  assign write_access = access & apb_pwrite;

  always_comb begin
    reserved = 1'b0;
    read_data = 32'd0;
    case (apb_paddr)
      ADDRESS_ID: read_data = IDENTIFIER;
      ADDRESS_CONTROL: read_data = 32'd0;
      ADDRESS_CONFIG: read_data = {23'd0, job_cfg_load, 4'd0, job_cfg_log_size};
      ADDRESS_COUNT: read_data = {16'd0, job_cfg_count};
      ADDRESS_STATUS: read_data = {columns_sent, 8'd0, table_log_size, 2'd0, core_ready_seen, busy};
      ADDRESS_ERROR: read_data = {27'd0, error_flags};
      ADDRESS_IRQ_STATUS: read_data = {31'd0, irq_status};
      ADDRESS_IRQ_ENABLE: read_data = {31'd0, irq_enable};
      default: reserved = 1'b1;
    endcase
  end

  // Start and configuration checks
  assign start_write = write_access & (apb_paddr == ADDRESS_CONTROL) & apb_pstrb[0] & apb_pwdata[0];
  assign size_legal = (job_cfg_log_size >= 4'd4) & (job_cfg_log_size <= 4'd11);
  assign start_legal = size_legal & (job_cfg_load | (job_cfg_count != 16'd0));
  assign start_accept = start_write & !busy & start_legal;
  assign start_refused = start_write & (busy | !start_legal);
  assign config_refused = write_access & ((apb_paddr == ADDRESS_CONFIG) | (apb_paddr == ADDRESS_COUNT)) & busy;

  // Response
  always_ff @(posedge clk) begin
    apb_pready <= access & rst_n;
    apb_pslverr <= access & rst_n & (reserved | start_refused | config_refused);
    if (access & rst_n & !apb_pwrite) begin
      apb_prdata <= read_data;
    end else begin
      apb_prdata <= 32'd0;
    end
  end

  // Configuration, held while busy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_cfg_log_size <= 4'd0;
      job_cfg_load <= 1'b0;
    end else if (write_access & (apb_paddr == ADDRESS_CONFIG) & !busy) begin
      if (apb_pstrb[0]) begin
        job_cfg_log_size <= apb_pwdata[3:0];
      end
      if (apb_pstrb[1]) begin
        job_cfg_load <= apb_pwdata[8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_cfg_count <= 16'd0;
    end else if (write_access & (apb_paddr == ADDRESS_COUNT) & !busy) begin
      if (apb_pstrb[0]) begin
        job_cfg_count[7:0] <= apb_pwdata[7:0];
      end
      if (apb_pstrb[1]) begin
        job_cfg_count[15:8] <= apb_pwdata[15:8];
      end
    end
  end

  // Job handshake
  assign channel_idle = !job_req & !job_ack_seen & !job_done_seen & !done_ack;
  assign issue = pending & core_ready_seen & channel_idle;
  assign done_event = busy & !pending & job_done_seen;
  assign core_lost = busy & !pending & !job_done_seen & !core_ready_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      pending <= 1'b0;
    end else begin
      if (start_accept) begin
        busy <= 1'b1;
      end else if (done_event | core_lost) begin
        busy <= 1'b0;
      end
      if (start_accept) begin
        pending <= 1'b1;
      end else if (issue) begin
        pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_req <= 1'b0;
    end else if (issue) begin
      job_req <= 1'b1;
    end else if (job_ack_seen | job_done_seen | !core_ready_seen) begin
      job_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_ack <= 1'b0;
    end else if (done_event) begin
      done_ack <= 1'b1;
    end else if (!job_done_seen) begin
      done_ack <= 1'b0;
    end
  end

  // Job outcome
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_flags <= 5'd0;
      columns_sent <= 16'd0;
    end else if (start_accept) begin
      error_flags <= 5'd0;
      columns_sent <= 16'd0;
    end else if (done_event) begin
      error_flags <= job_done_error;
      columns_sent <= job_done_columns;
    end else if (core_lost) begin
      error_flags <= ERROR_CORE_RESET;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_log_size <= 4'd0;
    end else if (!core_ready_seen | (start_accept & job_cfg_load)) begin
      table_log_size <= 4'd0;
    end else if (done_event) begin
      table_log_size <= job_done_table_log_size;
    end
  end

  // Interrupt
  assign irq_clear = write_access & (apb_paddr == ADDRESS_IRQ_STATUS) & apb_pstrb[0] & apb_pwdata[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= 1'b0;
    end else if (done_event | core_lost) begin
      irq_status <= 1'b1;
    end else if (irq_clear) begin
      irq_status <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_enable <= 1'b0;
    end else if (write_access & (apb_paddr == ADDRESS_IRQ_ENABLE) & apb_pstrb[0]) begin
      irq_enable <= apb_pwdata[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_done <= 1'b0;
    end else begin
      irq_done <= irq_status & irq_enable;
    end
  end

endmodule
