// Twiddle table read register and the lane select for the four butterfly units
module twiddle_select (
  input  logic         clk,
  input  logic [255:0] table_rdata,
  input  logic [1:0]   mode,
  input  logic [2:0]   lane,
  output logic [123:0] twiddle
);

  localparam logic [1:0] MODE_PAIR1 = 2'd0;
  localparam logic [1:0] MODE_PAIR2 = 2'd1;

  logic [247:0] table_word;
  logic [1:0]   word_mode;
  logic [2:0]   word_lane;
  logic [2:0]   unit_lane [4];

  // read register
  always_ff @(posedge clk) begin
    for (int l = 0; l < 8; l++) begin
      table_word[31 * l +: 31] <= table_rdata[32 * l +: 31];
    end
    word_mode <= mode;
    word_lane <= lane;
  end

  // Stride 1 takes four twiddles in a row, stride 2 two, wider strides one for every unit
  always_comb begin
    for (int u = 0; u < 4; u++) begin
      if (word_mode == MODE_PAIR1) begin
        unit_lane[u] = word_lane + 3'(u);
      end else if (word_mode == MODE_PAIR2) begin
        unit_lane[u] = word_lane + 3'(u / 2);
      end else begin
        unit_lane[u] = word_lane;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < 4; u++) begin
      twiddle[31 * u +: 31] <= table_word[31 * unit_lane[u] +: 31];
    end
  end

endmodule
