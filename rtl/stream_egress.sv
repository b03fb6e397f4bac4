// Output stream with a four-word buffer in front of the m_axis output register.
// m_axis_tready only loads the output register and one flop beside it. The buffer learns of a taken word from that
// flop one edge later and steps its read pointer past it before the next load. The sequencer reads `fill` and stops
// the datapath before a push could find the buffer full, so pushes never wait.
module stream_egress (
  input  logic         clk,
  input  logic         egress_clk,
  input  logic         rst_n,
  input  logic         port_enable,
  input  logic         job_start,

  // datapath write stage
  input  logic         advance,
  input  logic         egress_word_next,
  input  logic         egress_word,
  input  logic         word_last,
  input  logic [247:0] word_data,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tlast,

  output logic [2:0]   fill,
  output logic [15:0]  columns_sent,
  output logic         gate_enable
);

  logic [247:0] entry_data [4];
  logic         entry_last [4];
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   count;
  logic [247:0] output_data;

  // what happened at the last edge, for the buffer side
  logic         ready_seen;
  logic         valid_seen;
  logic         last_seen;
  logic         nonempty_seen;

  logic         push;
  logic         taken;
  logic [1:0]   head;
  logic [2:0]   count_left;
  logic         nonempty;
  logic         load;
  logic         accepted;

  assign push = advance & egress_word;
  assign taken = nonempty_seen & (ready_seen | ~valid_seen);
  assign head = read_pointer + {1'b0, taken};
  assign count_left = count - {2'd0, taken};
  assign nonempty = count_left != 3'd0;
  assign fill = count_left;
  assign accepted = ready_seen & valid_seen;

  // buffer
  always_ff @(posedge egress_clk) begin
    if (push) begin
      entry_data[write_pointer] <= word_data;
      entry_last[write_pointer] <= word_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      write_pointer <= write_pointer + {1'b0, push};
      read_pointer <= head;
      count <= count_left + {2'd0, push};
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert ({1'b0, count_left} + {3'd0, push} <= 4'd4);
    end
  end

  // output register
  assign load = m_axis_tready | ~m_axis_tvalid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else if (load) begin
      m_axis_tvalid <= port_enable & nonempty;
      m_axis_tlast <= nonempty & entry_last[head];
    end else begin
      m_axis_tvalid <= port_enable & m_axis_tvalid;
    end
  end

  always_ff @(posedge egress_clk) begin
    if (load) begin
      output_data <= entry_data[head];
    end
  end

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      m_axis_tdata[32 * l +: 32] = {1'b0, output_data[31 * l +: 31]};
    end
  end

  // east channel flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
      valid_seen <= 1'b0;
      last_seen <= 1'b0;
      nonempty_seen <= 1'b0;
    end else begin
      ready_seen <= m_axis_tready;
      valid_seen <= m_axis_tvalid;
      last_seen <= m_axis_tlast;
      nonempty_seen <= nonempty;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      columns_sent <= 16'd0;
    end else if (job_start) begin
      columns_sent <= 16'd0;
    end else if (accepted && last_seen) begin
      columns_sent <= columns_sent + 16'd1;
    end
  end

  // The buffer registers clock only while a word may be pushed or loaded at the next edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_enable <= 1'b0;
    end else begin
      gate_enable <= (advance ? egress_word_next : egress_word) | (count_left != 3'd0) | push;
    end
  end

endmodule
