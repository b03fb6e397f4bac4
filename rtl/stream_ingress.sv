// Input stream, which writes column beats into buffer C and load beats into the twiddle tables, and ends the job.
// The capture registers take the port as it is on every edge at which s_axis_tready is high, and the lane and framing
// checks look only at that registered copy. A column beat is written into C at the next edge, a load beat goes through
// the table write registers and reaches its table one edge later. Since a bad beat is seen one edge late, the port may
// take one more beat after it, which is discarded.
module stream_ingress (
  input  logic         clk,
  input  logic         capture_clk,
  input  logic         table_clk,
  input  logic         rst_n,
  input  logic         port_enable,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tlast,

  // job
  input  logic         job_start,
  input  logic         job_load,
  input  logic [3:0]   job_log_size,
  input  logic [15:0]  job_count,
  output logic         job_end,
  output logic [3:1]   job_error,
  output logic [3:0]   table_log_size,
  input  logic [15:0]  columns_sent,

  // buffer C hand-over
  input  logic         c_release,
  output logic         column_ready,

  // writes of the captured beat
  output logic         write_c,
  output logic         write_inverse,
  output logic         write_forward0,
  output logic         write_forward1,
  output logic [7:0]   write_address,
  output logic [247:0] write_data,

  // table write data, one edge later
  output logic         table_gate_enable,
  output logic [247:0] table_data
);

  logic         running;
  logic         accepting;
  logic         c_free;
  logic         failed;
  logic         load_finished;
  logic [7:0]   word;
  logic [2:0]   table_turn;
  logic [15:0]  columns_received;

  // per-size constants, registered at job start
  logic [7:0]   last_word_index;
  logic [7:0]   before_last_index;

  // capture registers
  logic [255:0] capture_data;
  logic         capture_valid;
  logic         capture_last;
  logic         captured;

  logic [247:0] capture_lanes;
  logic         pending;
  logic         beat;
  logic         lane_bad;
  logic         final_table;
  logic         word_end;
  logic         beat_last;
  logic         beat_early;
  logic         beat_missing;
  logic         beat_error;
  logic         beat_complete;
  logic         port_last;
  logic         ready_hold;
  logic         ready_if_idle;
  logic         ready_if_valid;
  logic         end_condition;

  always_ff @(posedge clk) begin
    if (job_start) begin
      last_word_index <= 8'hff >> (4'd11 - job_log_size);
      before_last_index <= (8'hff >> (4'd11 - job_log_size)) - 8'd1;
    end
  end

  // capture
  always_ff @(posedge capture_clk) begin
    capture_data <= s_axis_tdata;
    capture_valid <= s_axis_tvalid;
    capture_last <= s_axis_tlast;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      captured <= 1'b0;
    end else begin
      captured <= s_axis_tready;
    end
  end

  for (genvar l = 0; l < 8; l++) begin : g_lane
    assign capture_lanes[31 * l +: 31] = capture_data[32 * l +: 31];
  end

  // non-canonical lanes (bit 31 set, or p itself)
  always_comb begin
    lane_bad = 1'b0;
    for (int l = 0; l < 8; l++) begin
      lane_bad = lane_bad | capture_data[32 * l + 31] | (&capture_data[32 * l +: 31]);
    end
  end

  // checks on the captured beat
  assign pending = captured & capture_valid;
  assign beat = pending & ~failed;
  assign final_table = ~job_load | table_turn[2];
  assign word_end = word == last_word_index;
  assign beat_last = word_end & final_table;
  assign beat_early = capture_last & ~beat_last;
  assign beat_missing = ~capture_last & beat_last;
  assign beat_error = beat & (lane_bad | beat_early | beat_missing);
  assign beat_complete = beat & beat_last & capture_last & ~lane_bad;

  // The expected last beat is known from the count alone, so tready can drop at the edge that takes it. A beat still
  // waiting in the capture registers moves the port one position ahead.
  assign port_last = final_table & (pending ? (word == before_last_index) : word_end);

  // ready
  assign ready_hold = port_enable & running & accepting & (job_load | c_free)
                    & ~(pending & (beat_last | capture_last | lane_bad));
  assign ready_if_idle = rst_n & ready_hold;
  assign ready_if_valid = rst_n & ready_hold & ~(s_axis_tready & port_last);

  // Both terms, reset included, come from registered state, so s_axis_tvalid only selects between them. The choice and
  // the flop sit in their own module so that synthesis cannot fold tvalid back into the terms.
  ready_register u_ready (
    .clk            (clk),
    .valid          (s_axis_tvalid),
    .ready_if_valid (ready_if_valid),
    .ready_if_idle  (ready_if_idle),
    .ready          (s_axis_tready)
  );

  // macro writes
  assign write_c = beat & ~job_load;
  assign write_inverse = beat & job_load & table_turn[0];
  assign write_forward0 = beat & job_load & table_turn[1];
  assign write_forward1 = beat & job_load & table_turn[2];
  assign write_address = word;
  assign write_data = capture_lanes;
  assign table_gate_enable = pending & job_load;

  always_ff @(posedge table_clk) begin
    table_data <= capture_lanes;
  end

  // job state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      accepting <= 1'b0;
      c_free <= 1'b1;
      failed <= 1'b0;
      load_finished <= 1'b0;
      word <= 8'd0;
      table_turn <= 3'b001;
      columns_received <= 16'd0;
      job_error <= 3'd0;
      table_log_size <= 4'd0;
      column_ready <= 1'b0;
      job_end <= 1'b0;
    end else begin
      column_ready <= 1'b0;
      job_end <= 1'b0;
      load_finished <= 1'b0;
      if (job_start) begin
        running <= 1'b1;
        accepting <= 1'b1;
        c_free <= 1'b1;
        failed <= 1'b0;
        word <= 8'd0;
        table_turn <= 3'b001;
        columns_received <= 16'd0;
        job_error <= 3'd0;
        if (job_load) begin
          table_log_size <= 4'd0;
        end
      end else begin
        if (beat) begin
          if (word_end) begin
            word <= 8'd0;
            table_turn <= {table_turn[1:0], table_turn[2]};
          end else begin
            word <= word + 8'd1;
          end
        end
        if (beat_error) begin
          accepting <= 1'b0;
          failed <= 1'b1;
          job_error <= job_error | {lane_bad, beat_missing, beat_early};
        end else if (beat_complete && job_load) begin
          accepting <= 1'b0;
          table_log_size <= job_log_size;
        end else if (beat_complete) begin
          c_free <= 1'b0;
          column_ready <= 1'b1;
          columns_received <= columns_received + 16'd1;
          if (columns_received + 16'd1 == job_count) begin
            accepting <= 1'b0;
          end
        end
        if (beat && job_load && (beat_last || beat_error)) begin
          load_finished <= 1'b1;
        end
        if (c_release) begin
          c_free <= 1'b1;
        end
        if (running && end_condition) begin
          running <= 1'b0;
          job_end <= 1'b1;
        end
      end
    end
  end

  // A load ends with the edge that writes its last table word, a column job when every column handed to the datapath
  // has been sent
  always_comb begin
    if (job_load) begin
      end_condition = load_finished;
    end else if (failed) begin
      end_condition = columns_sent == columns_received;
    end else begin
      end_condition = columns_sent == job_count;
    end
  end

endmodule
