// Lane select of the twiddle tables' read data for the four butterfly units.
// A table samples its read address one edge after the buffers do, because the address register sits beside the
// macro, so the select works on the macro's read data directly and the twiddles are still registered at stage 2.
// The forward instance picks F0 or F1 by the word's coset, since both tables hold their read data between accesses.
module twiddle_select (
  input  logic         clk,
  input  logic [255:0] first_rdata,
  input  logic [255:0] second_rdata,
  input  logic         second,
  input  logic [1:0]   mode,
  input  logic [2:0]   lane,
  output logic [123:0] twiddle
);

  localparam logic [1:0] MODE_PAIR1 = 2'd0;
  localparam logic [1:0] MODE_PAIR2 = 2'd1;

  // stage 1 tag
  logic         word_second;
  logic [1:0]   word_mode;
  logic [2:0]   word_lane;

  logic [255:0] table_word;
  logic [2:0]   unit_lane [4];

  always_ff @(posedge clk) begin
    word_second <= second;
    word_mode <= mode;
    word_lane <= lane;
  end

  assign table_word = word_second ? second_rdata : first_rdata;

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
      twiddle[31 * u +: 31] <= table_word[32 * unit_lane[u] +: 31];
    end
  end

endmodule
