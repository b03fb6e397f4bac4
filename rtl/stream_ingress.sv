// Input stream, which writes column beats into buffer C and load beats into the twiddle tables, and ends the job.
// The capture registers take the port on every edge at which s_axis_tready is high and write the beat to its macro at
// the next edge. C is written only while the datapath has handed it back. A beat that is the expected last, carries
// tlast or holds a non-canonical lane drops s_axis_tready at once, because an erroneous beat must be the job's last.
module stream_ingress (
  input  logic         clk,
  input  logic         capture_clk,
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

  // macro writes at the next edge
  output logic         write_c,
  output logic         write_inverse,
  output logic         write_forward0,
  output logic         write_forward1,
  output logic [7:0]   write_address,
  output logic [247:0] write_data
);

  logic         running;
  logic         accepting;
  logic         c_free;
  logic         failed;
  logic [9:0]   beats;
  logic [15:0]  columns_received;

  // capture registers
  logic [247:0] capture_data;
  logic         capture_valid;
  logic         capture_last;
  logic         capture_bad;
  logic         captured;

  logic [7:0]   last_word_index;
  logic [9:0]   last_beat_index;
  logic [9:0]   before_last_index;
  logic         pending;
  logic         pending_last;
  logic         pending_early;
  logic         pending_missing;
  logic         pending_error;
  logic         pending_complete;
  logic         expect_last;
  logic         port_bad;
  logic         pending_stop;
  logic         accept;
  logic         stop_after_beat;
  logic [1:0]   table_index;
  logic         end_condition;

  // non-canonical lanes (bit 31 set, or p itself)
  always_comb begin
    port_bad = 1'b0;
    for (int l = 0; l < 8; l++) begin
      port_bad = port_bad | s_axis_tdata[32 * l + 31] | (&s_axis_tdata[32 * l +: 31]);
    end
  end

  // capture
  always_ff @(posedge capture_clk) begin
    for (int l = 0; l < 8; l++) begin
      capture_data[31 * l +: 31] <= s_axis_tdata[32 * l +: 31];
    end
    capture_valid <= s_axis_tvalid;
    capture_last <= s_axis_tlast;
    capture_bad <= port_bad;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      captured <= 1'b0;
    end else begin
      captured <= s_axis_tready;
    end
  end

  // beat position, with the job's sizes registered
  always_ff @(posedge clk) begin
    last_word_index <= 8'hff >> (4'd11 - job_log_size);
    if (job_load) begin
      last_beat_index <= {1'b0, last_word_index, 1'b0} + {2'b00, last_word_index} + 10'd2;
      before_last_index <= {1'b0, last_word_index, 1'b0} + {2'b00, last_word_index} + 10'd1;
    end else begin
      last_beat_index <= {2'b00, last_word_index};
      before_last_index <= {2'b00, last_word_index} - 10'd1;
    end
  end

  assign pending = captured & capture_valid;
  assign expect_last = pending ? (beats == before_last_index) : (beats == last_beat_index);
  assign pending_last = beats == last_beat_index;
  assign pending_early = capture_last & ~pending_last;
  assign pending_missing = ~capture_last & pending_last;
  assign pending_error = pending & (capture_bad | pending_early | pending_missing);
  assign pending_complete = pending & pending_last & capture_last & ~capture_bad;

  // ready
  assign pending_stop = pending & (pending_last | capture_last | capture_bad);
  assign accept = port_enable & running & accepting & (job_load | c_free) & ~pending_stop;
  assign stop_after_beat = s_axis_tready & s_axis_tvalid & (expect_last | s_axis_tlast | port_bad);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= accept & ~stop_after_beat;
    end
  end

  // macro writes
  assign table_index = 2'(beats >> (job_log_size - 4'd3));
  assign write_c = pending & ~job_load;
  assign write_inverse = pending & job_load & (table_index == 2'd0);
  assign write_forward0 = pending & job_load & (table_index == 2'd1);
  assign write_forward1 = pending & job_load & (table_index == 2'd2);
  assign write_address = beats[7:0] & last_word_index;
  assign write_data = capture_data;

  // job state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      accepting <= 1'b0;
      c_free <= 1'b1;
      failed <= 1'b0;
      beats <= 10'd0;
      columns_received <= 16'd0;
      job_error <= 3'd0;
      table_log_size <= 4'd0;
      column_ready <= 1'b0;
      job_end <= 1'b0;
    end else begin
      column_ready <= 1'b0;
      job_end <= 1'b0;
      if (job_start) begin
        running <= 1'b1;
        accepting <= 1'b1;
        c_free <= 1'b1;
        failed <= 1'b0;
        beats <= 10'd0;
        columns_received <= 16'd0;
        job_error <= 3'd0;
        if (job_load) begin
          table_log_size <= 4'd0;
        end
      end else begin
        if (pending) begin
          if (pending_last) begin
            beats <= 10'd0;
          end else begin
            beats <= beats + 10'd1;
          end
        end
        if (pending_error) begin
          accepting <= 1'b0;
          failed <= 1'b1;
          job_error <= job_error | {capture_bad, pending_missing, pending_early};
        end else if (pending_complete && job_load) begin
          accepting <= 1'b0;
          table_log_size <= job_log_size;
        end else if (pending_complete) begin
          c_free <= 1'b0;
          column_ready <= 1'b1;
          columns_received <= columns_received + 16'd1;
          if (columns_received + 16'd1 == job_count) begin
            accepting <= 1'b0;
          end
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

  // A load ends with its last write, a column job when every column handed to the datapath has been sent
  always_comb begin
    if (job_load) begin
      end_condition = pending & (pending_last | pending_error);
    end else if (failed) begin
      end_condition = columns_sent == columns_received;
    end else begin
      end_condition = columns_sent == job_count;
    end
  end

endmodule
