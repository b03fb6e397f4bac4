// Layer sequencer of the circle FFT datapath.
// It walks each column through the inverse FFT and both forward FFTs, issuing one buffer word per advance edge, and a
// twiddle table word where that changes, each with the tag that tells the later stages what to do. A layer that reads
// the previous layer's results first waits 11 empty slots, counted in advance edges. The registered enable `advance`
// opens the datapath clock gate while a column is in flight and the next egress push will find room.
module layer_sequencer (
  input  logic       clk,
  input  logic       datapath_clk,
  input  logic       rst_n,
  input  logic [3:0] log_size,
  input  logic       column_ready,
  input  logic       operand_busy,
  input  logic       result_busy,
  input  logic       egress_word_next,
  input  logic       egress_word,
  input  logic [2:0] egress_fill,
  output logic       advance,
  output logic       c_release,

  // issue stage, at the macro read ports
  output logic       read_valid,
  output logic [1:0] read_buffer,
  output logic [7:0] read_address,
  output logic       table_read,
  output logic [1:0] table_select,
  output logic [7:0] table_address,

  // stage 0, the word on the macro read data
  output logic       word_valid,
  output logic [1:0] word_buffer,
  output logic       word_forward_one,
  output logic [1:0] word_mode,
  output logic       word_half,
  output logic       word_inverse,
  output logic       word_rotate,
  output logic [1:0] word_destination,
  output logic [7:0] word_address,
  output logic       word_last,
  output logic [2:0] word_lane
);

  localparam logic [1:0] BUFFER_C = 2'd0;
  localparam logic [1:0] BUFFER_W0 = 2'd1;
  localparam logic [1:0] BUFFER_W1 = 2'd2;
  localparam logic [1:0] BUFFER_EGRESS = 2'd3;
  localparam logic [1:0] MODE_CROSS = 2'd3;
  localparam logic [1:0] PHASE_INVERSE = 2'd0;
  localparam logic [1:0] PHASE_COSET1 = 2'd2;
  localparam logic [3:0] TURNAROUND = 4'd11;
  localparam logic [3:0] EGRESS_DEPTH = 4'd4;

  // column state
  logic       active;
  logic       column_waiting;
  logic [1:0] phase;
  logic [3:0] layer;
  logic [7:0] word;
  logic [3:0] wait_count;
  logic [7:0] last_table_word;
  logic [7:0] last_word_index;
  logic [3:0] last_layer_index;
  logic       last_word;
  logic       column_end;

  // decode of the layer that the registers below will describe
  logic [1:0] decode_phase;
  logic [3:0] decode_layer;
  logic       decode_last;
  logic [3:0] decode_stride_log;
  logic [3:0] decode_count_log;
  logic [7:0] decode_table_base;
  logic [2:0] decode_lane_offset;
  logic [1:0] decode_source;
  logic [1:0] decode_destination;

  // current layer, registered
  logic       layer_last;
  logic [3:0] layer_stride_log;
  logic [1:0] layer_mode;
  logic [2:0] layer_cross_log;
  logic [7:0] layer_table_base;
  logic [2:0] layer_lane_offset;
  logic [1:0] layer_source;
  logic [1:0] layer_destination;
  logic       layer_turnaround;
  logic       layer_inverse;
  logic       layer_rotate;
  logic       layer_forward_one;
  logic       layer_release;

  // word decode
  logic [7:0] address;
  logic [9:0] group;
  logic [7:0] table_word;
  logic [2:0] lane;
  logic       table_change;

  // issue and advance
  logic       start;
  logic       issue;
  logic       consume;
  logic       any_valid;
  logic       push_now;
  logic       push_next;
  logic [3:0] fill_bound;
  logic       block;

  // issue stage fields that only later stages use
  logic       issue_forward_one;
  logic [1:0] issue_mode;
  logic       issue_half;
  logic       issue_inverse;
  logic       issue_rotate;
  logic [1:0] issue_destination;
  logic       issue_last;
  logic [2:0] issue_lane;
  logic       issue_release;
  logic       word_release;

  always_ff @(posedge clk) begin
    last_word_index <= 8'hff >> (4'd11 - log_size);
    last_layer_index <= log_size - 4'd1;
  end

  assign last_word = word == last_word_index;
  assign column_end = last_word & layer_last & (phase == PHASE_COSET1);

  // Layer decode. While idle it describes the column's first layer, while active the layer after the current one, and
  // the registers take it at the last word, so no layer-dependent arithmetic sits on the per-word paths.
  always_comb begin
    decode_phase = phase;
    decode_layer = layer;
    if (active && layer_last) begin
      decode_layer = 4'd0;
      if (phase == PHASE_COSET1) begin
        decode_phase = PHASE_INVERSE;
      end else begin
        decode_phase = phase + 2'd1;
      end
    end else if (active) begin
      decode_layer = layer + 4'd1;
    end
  end

  assign decode_last = decode_layer == last_layer_index;

  always_comb begin
    if (decode_phase == PHASE_INVERSE) begin
      decode_stride_log = decode_layer;
      decode_count_log = last_layer_index - decode_layer;
    end else begin
      decode_stride_log = last_layer_index - decode_layer;
      decode_count_log = decode_layer;
    end
  end

  // The first pair of word w belongs to group 4w >> i. With c >= 4 groups in the layer its twiddle is in table word
  // N/8 - c/4 + group/8, counted modulo 256 (N/8 = 256 wraps to 0 at N = 2^11). Layers with c = 2 and c = 1 use lanes
  // 4-5 and lane 6 of the last word.

  always_comb begin
    decode_table_base = last_word_index;
    decode_lane_offset = 3'd0;
    if (decode_count_log >= 4'd2) begin
      decode_table_base = last_word_index + 8'd1 - (8'd1 << (decode_count_log - 4'd2));
    end else if (decode_count_log == 4'd1) begin
      decode_lane_offset = 3'd4;
    end else begin
      decode_lane_offset = 3'd6;
    end
  end

  always_comb begin
    if (decode_layer == 4'd0) begin
      decode_source = BUFFER_C;
    end else if (decode_layer[0]) begin
      decode_source = BUFFER_W0;
    end else begin
      decode_source = BUFFER_W1;
    end
  end

  always_comb begin
    if (decode_last && decode_phase == PHASE_INVERSE) begin
      decode_destination = BUFFER_C;
    end else if (decode_last) begin
      decode_destination = BUFFER_EGRESS;
    end else if (decode_layer[0]) begin
      decode_destination = BUFFER_W1;
    end else begin
      decode_destination = BUFFER_W0;
    end
  end

  always_ff @(posedge clk) begin
    if (!active || (issue && last_word)) begin
      layer_last <= decode_last;
      layer_stride_log <= decode_stride_log;
      if (decode_stride_log > 4'd2) begin
        layer_mode <= MODE_CROSS;
      end else begin
        layer_mode <= decode_stride_log[1:0];
      end
      layer_cross_log <= 3'(decode_stride_log - 4'd3);
      layer_table_base <= decode_table_base;
      layer_lane_offset <= decode_lane_offset;
      layer_source <= decode_source;
      layer_destination <= decode_destination;
      layer_turnaround <= ~decode_last | (decode_phase == PHASE_INVERSE);
      layer_inverse <= decode_phase == PHASE_INVERSE;
      layer_rotate <= (decode_phase == PHASE_INVERSE) & decode_last;
      layer_forward_one <= decode_phase == PHASE_COSET1;
      layer_release <= (decode_phase == PHASE_COSET1) & (decode_layer == 4'd0);
    end
  end

  // Cross-word layers read the pair (w, w + s/8) back to back, so the word count's low bit moves up to bit log2(s/8)
  always_comb begin
    address = word;
    if (layer_mode == MODE_CROSS) begin
      for (int b = 0; b < 8; b++) begin
        if (b < 32'(layer_cross_log)) begin
          address[b] = word[b + 1];
        end else if (b == 32'(layer_cross_log)) begin
          address[b] = word[0];
        end
      end
    end
  end

  assign group = {word, 2'b00} >> layer_stride_log;
  assign table_word = layer_table_base + {1'b0, group[9:3]};
  assign lane = group[2:0] + layer_lane_offset;
  assign table_change = (word == 8'd0) | (table_word != last_table_word);

  // issue
  assign start = ~active & column_waiting;
  assign issue = advance & ((active & (wait_count == 4'd0)) | start);
  assign consume = issue & (start | (column_end & column_waiting));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_waiting <= 1'b0;
    end else begin
      column_waiting <= column_ready | (column_waiting & ~consume);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      phase <= PHASE_INVERSE;
      layer <= 4'd0;
      word <= 8'd0;
      wait_count <= 4'd0;
      last_table_word <= 8'd0;
    end else if (issue) begin
      last_table_word <= table_word;
      if (last_word) begin
        word <= 8'd0;
        if (layer_turnaround) begin
          wait_count <= TURNAROUND;
        end
        if (layer_last) begin
          layer <= 4'd0;
          if (phase == PHASE_COSET1) begin
            phase <= PHASE_INVERSE;
          end else begin
            phase <= phase + 2'd1;
          end
        end else begin
          layer <= layer + 4'd1;
        end
      end else begin
        word <= word + 8'd1;
      end
      if (column_end) begin
        active <= column_waiting;
      end else begin
        active <= 1'b1;
      end
    end else if (advance && wait_count != 4'd0) begin
      wait_count <= wait_count - 4'd1;
    end
  end

  // datapath advance
  assign any_valid = read_valid | word_valid | operand_busy | result_busy;
  assign push_now = advance & egress_word;
  assign push_next = advance ? egress_word_next : egress_word;
  assign fill_bound = {1'b0, egress_fill} + {3'd0, push_now};
  assign block = push_next & (fill_bound >= EGRESS_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance <= 1'b0;
    end else begin
      advance <= (active | column_waiting | any_valid) & ~block;
    end
  end

  // issue stage
  always_ff @(posedge datapath_clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  always_ff @(posedge datapath_clk) begin
    read_buffer <= layer_source;
    read_address <= address;
    table_read <= table_change;
    table_select <= phase;
    table_address <= table_word;
    issue_forward_one <= layer_forward_one;
    issue_mode <= layer_mode;
    issue_half <= (layer_mode == MODE_CROSS) & word[0];
    issue_inverse <= layer_inverse;
    issue_rotate <= layer_rotate;
    issue_destination <= layer_destination;
    issue_last <= column_end;
    issue_lane <= lane;
    issue_release <= layer_release & last_word;
  end

  // stage 0
  always_ff @(posedge datapath_clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= read_valid;
    end
  end

  always_ff @(posedge datapath_clk) begin
    word_buffer <= read_buffer;
    word_forward_one <= issue_forward_one;
    word_mode <= issue_mode;
    word_half <= issue_half;
    word_inverse <= issue_inverse;
    word_rotate <= issue_rotate;
    word_destination <= issue_destination;
    word_address <= read_address;
    word_last <= issue_last;
    word_lane <= issue_lane;
    word_release <= issue_release;
  end

  // C goes back to the ingress at the edge that registers its last read data
  assign c_release = advance & word_valid & word_release;

endmodule
