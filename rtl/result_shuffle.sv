// Result shuffle between the butterfly units and the buffer write port or the egress.
// Each word's tag runs beside the units and meets the results at the unit outputs. Sums and differences go back to
// their lanes, rotated right by log N on the last inverse layer (the 1/N scaling). A cross-word pair leaves the units
// in two halves, so the sums of word w are written first and the differences of word w + s/8 at the next edge.
module result_shuffle (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   log_size,

  // stage 2 tag
  input  logic         pair_valid,
  input  logic [1:0]   pair_mode,
  input  logic         pair_half,
  input  logic         pair_rotate,
  input  logic [1:0]   pair_destination,
  input  logic [7:0]   pair_address,
  input  logic         pair_last,

  // unit outputs
  input  logic [123:0] unit_sum,
  input  logic [123:0] unit_diff,

  // write stage
  output logic         write_valid,
  output logic [1:0]   write_destination,
  output logic [7:0]   write_address,
  output logic         write_last,
  output logic [247:0] write_data,
  output logic         egress_word_next,
  output logic         egress_word,
  output logic         busy
);

  localparam int UNIT_STAGES = 6;
  localparam logic [1:0] BUFFER_EGRESS = 2'd3;
  localparam logic [1:0] MODE_PAIR1 = 2'd0;
  localparam logic [1:0] MODE_PAIR2 = 2'd1;
  localparam logic [1:0] MODE_CROSS = 2'd3;

  // tag beside the units, stages 3 to 8
  logic         unit_valid [UNIT_STAGES];
  logic [1:0]   unit_mode [UNIT_STAGES];
  logic         unit_half [UNIT_STAGES];
  logic         unit_rotate [UNIT_STAGES];
  logic [1:0]   unit_destination [UNIT_STAGES];
  logic [7:0]   unit_address [UNIT_STAGES];
  logic         unit_last [UNIT_STAGES];

  // stage 9
  logic         result_valid;
  logic [1:0]   result_mode;
  logic         result_half;
  logic [1:0]   result_destination;
  logic [7:0]   result_address;
  logic         result_last;
  logic [247:0] result_word;
  logic [247:0] pair_word;

  logic [123:0] sum;
  logic [123:0] diff;
  logic [247:0] shuffled;
  logic         unit_busy;

  // tag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < UNIT_STAGES; s++) begin
        unit_valid[s] <= 1'b0;
      end
      result_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      unit_valid[0] <= pair_valid;
      for (int s = 1; s < UNIT_STAGES; s++) begin
        unit_valid[s] <= unit_valid[s - 1];
      end
      result_valid <= unit_valid[UNIT_STAGES - 1];
      write_valid <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    unit_mode[0] <= pair_mode;
    unit_half[0] <= pair_half;
    unit_rotate[0] <= pair_rotate;
    unit_destination[0] <= pair_destination;
    unit_address[0] <= pair_address;
    unit_last[0] <= pair_last;
    for (int s = 1; s < UNIT_STAGES; s++) begin
      unit_mode[s] <= unit_mode[s - 1];
      unit_half[s] <= unit_half[s - 1];
      unit_rotate[s] <= unit_rotate[s - 1];
      unit_destination[s] <= unit_destination[s - 1];
      unit_address[s] <= unit_address[s - 1];
      unit_last[s] <= unit_last[s - 1];
    end
    result_mode <= unit_mode[UNIT_STAGES - 1];
    result_half <= unit_half[UNIT_STAGES - 1];
    result_destination <= unit_destination[UNIT_STAGES - 1];
    result_address <= unit_address[UNIT_STAGES - 1];
    result_last <= unit_last[UNIT_STAGES - 1];
    write_destination <= result_destination;
    write_address <= result_address;
    write_last <= result_last;
  end

  always_comb begin
    unit_busy = 1'b0;
    for (int s = 0; s < UNIT_STAGES; s++) begin
      unit_busy = unit_busy | unit_valid[s];
    end
  end

  assign busy = unit_busy | result_valid | write_valid;
  assign egress_word_next = result_valid & (result_destination == BUFFER_EGRESS);
  assign egress_word = write_valid & (write_destination == BUFFER_EGRESS);

  // Scaling by 1/N is a right rotation by n, since 2^31 = 1 mod p
  always_comb begin
    for (int u = 0; u < 4; u++) begin
      if (unit_rotate[UNIT_STAGES - 1]) begin
        sum[31 * u +: 31] = rotate(unit_sum[31 * u +: 31], log_size);
        diff[31 * u +: 31] = rotate(unit_diff[31 * u +: 31], log_size);
      end else begin
        sum[31 * u +: 31] = unit_sum[31 * u +: 31];
        diff[31 * u +: 31] = unit_diff[31 * u +: 31];
      end
    end
  end

  // Back to the lanes. A cross-word half keeps sums in lanes 0-3 and differences in lanes 4-7.
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      if (unit_mode[UNIT_STAGES - 1] == MODE_PAIR1) begin
        shuffled[31 * l +: 31] = (l % 2 == 1) ? diff[31 * (l / 2) +: 31] : sum[31 * (l / 2) +: 31];
      end else if (unit_mode[UNIT_STAGES - 1] == MODE_PAIR2) begin
        shuffled[31 * l +: 31] = ((l / 2) % 2 == 1) ? diff[31 * (2 * (l / 4) + l % 2) +: 31]
                                                    : sum[31 * (2 * (l / 4) + l % 2) +: 31];
      end else begin
        shuffled[31 * l +: 31] = (l >= 4) ? diff[31 * (l % 4) +: 31] : sum[31 * (l % 4) +: 31];
      end
    end
  end

  always_ff @(posedge clk) begin
    result_word <= shuffled;
  end

  // Word w of a pair takes both halves of the sums, and word w + s/8 follows from the pair register
  always_ff @(posedge clk) begin
    pair_word <= {diff, result_word[247:124]};
    if (result_mode != MODE_CROSS) begin
      write_data <= result_word;
    end else if (result_half) begin
      write_data <= pair_word;
    end else begin
      write_data <= {sum, result_word[123:0]};
    end
  end

  function automatic logic [30:0] rotate(input logic [30:0] value, input logic [3:0] places);
    return (value >> places) | (value << (5'd31 - {1'b0, places}));
  endfunction

endmodule
