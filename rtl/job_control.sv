// Core side of the job handshake with the APB registers, and the core's logic reset. We accept a request only after
// job_req has been seen low since our own reset, so a request raised before a core reset is never replayed. A column
// job whose size differs from the loaded tables ends at once with the SIZE error and never reaches the datapath. Every
// other job runs from job_start to the datapath's job_end, and its outcome is held beside job_done until done_ack.

module job_control (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        core_rst_n,
  input  logic        core_reset_port_enable,
  input  logic        apb_ready,
  input  logic        job_req,
  input  logic [3:0]  job_cfg_log_size,
  input  logic        job_cfg_load,
  input  logic [15:0] job_cfg_count,
  output logic        job_ack,
  output logic        job_done,
  output logic [4:0]  job_done_error,
  output logic [15:0] job_done_columns,
  output logic [3:0]  job_done_table_log_size,
  input  logic        done_ack,
  output logic        core_ready,
  output logic        port_enable,
  output logic        rst_n,
  output logic        job_start,
  output logic        job_load,
  output logic [3:0]  job_log_size,
  output logic [15:0] job_count,
  input  logic        job_end,
  input  logic [3:1]  job_error,
  input  logic [15:0] job_columns,
  input  logic [3:0]  table_log_size
);

  logic apb_ready_seen;
  logic request_seen;
  logic done_ack_seen;
  logic combined_enable;
  logic logic_reset_n;
  logic armed;
  logic active;
  logic accept;
  logic size_match;
  logic size_error;
  logic job_finish;

  // Crossings from the APB domain
  sync_cell u_apb_ready_sync (
    .clk      (clk),
    .data_in  (apb_ready),
    .data_out (apb_ready_seen)
  );

  sync_cell u_job_req_sync (
    .clk      (clk),
    .data_in  (job_req),
    .data_out (request_seen)
  );

  sync_cell u_done_ack_sync (
    .clk      (clk),
    .data_in  (done_ack),
    .data_out (done_ack_seen)
  );

  // Core reset, also taken while the APB logic is in reset
  assign combined_enable = core_reset_port_enable & apb_ready_seen;

  always_ff @(posedge clk) begin
    logic_reset_n <= combined_enable;
  end

  assign port_enable = test_mode ? core_rst_n : combined_enable;
  assign rst_n = test_mode ? core_rst_n : logic_reset_n;

  always_ff @(posedge clk) begin
    core_ready <= combined_enable & logic_reset_n;
  end

  // Request handshake
  assign size_match = job_cfg_load | (job_cfg_log_size == table_log_size);
  assign accept = armed & request_seen & !job_ack & !active & !job_done & !done_ack_seen;
  assign size_error = accept & !size_match;
  assign job_finish = active & job_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!request_seen) begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_ack <= 1'b0;
    end else if (accept) begin
      job_ack <= 1'b1;
    end else if (!request_seen) begin
      job_ack <= 1'b0;
    end
  end

  // Job towards the datapath
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_start <= 1'b0;
      active <= 1'b0;
    end else begin
      job_start <= accept & size_match;
      if (accept & size_match) begin
        active <= 1'b1;
      end else if (job_end) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_load <= 1'b0;
      job_log_size <= 4'd0;
      job_count <= 16'd0;
    end else if (accept) begin
      job_load <= job_cfg_load;
      job_log_size <= job_cfg_log_size;
      job_count <= job_cfg_count;
    end
  end

  // Done handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_done <= 1'b0;
    end else if (size_error | job_finish) begin
      job_done <= 1'b1;
    end else if (done_ack_seen) begin
      job_done <= 1'b0;
    end
  end

  // The status has no reset, because the APB side may still sample it behind a job_done that it saw just before a
  // core reset. It changes only at the edge at which job_done rises.
  always_ff @(posedge clk) begin
    if (rst_n & size_error) begin
      job_done_error <= 5'b00001;
      job_done_columns <= 16'd0;
      job_done_table_log_size <= table_log_size;
    end else if (rst_n & job_finish) begin
      job_done_error <= {1'b0, job_error, 1'b0};
      job_done_columns <= job_columns;
      job_done_table_log_size <= table_log_size;
    end
  end

endmodule
