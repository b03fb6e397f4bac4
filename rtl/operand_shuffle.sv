// Operand shuffle between the buffer read ports and the four butterfly units.
// Read data is registered at the edge after the read and held one more edge, so that the two words of a cross-word
// pair (w, w + s/8) are both present. For strides 1, 2 and 4 the four pairs of one word enter the units together.
// For wider strides lanes 0-3 of both words enter first and lanes 4-7, kept in a holding register, at the next edge.
module operand_shuffle (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] c_rdata,
  input  logic [255:0] w0_rdata,
  input  logic [255:0] w1_rdata,

  // stage 0 tag
  input  logic         word_valid,
  input  logic [1:0]   word_buffer,
  input  logic [1:0]   word_mode,
  input  logic         word_half,
  input  logic         word_inverse,
  input  logic         word_rotate,
  input  logic [1:0]   word_destination,
  input  logic [7:0]   word_address,
  input  logic         word_last,

  // stage 2 twiddles
  input  logic [123:0] inverse_twiddle,
  input  logic [123:0] forward_twiddle,

  // unit inputs
  output logic [123:0] unit_a,
  output logic [123:0] unit_b,
  output logic [123:0] unit_twiddle,
  output logic [3:0]   unit_inverse,

  // stage 2 tag
  output logic         pair_valid,
  output logic [1:0]   pair_mode,
  output logic         pair_half,
  output logic         pair_rotate,
  output logic [1:0]   pair_destination,
  output logic [7:0]   pair_address,
  output logic         pair_last,
  output logic         busy
);

  localparam logic [1:0] BUFFER_C = 2'd0;
  localparam logic [1:0] BUFFER_W0 = 2'd1;
  localparam logic [1:0] MODE_PAIR1 = 2'd0;
  localparam logic [1:0] MODE_PAIR2 = 2'd1;
  localparam logic [1:0] MODE_PAIR4 = 2'd2;

  logic [255:0] source_word;
  logic [247:0] first_word;
  logic [247:0] second_word;
  logic [123:0] held_a;
  logic [123:0] held_b;

  // stage 1 tag
  logic         fetched_valid;
  logic [1:0]   fetched_mode;
  logic         fetched_half;
  logic         fetched_inverse;
  logic         fetched_rotate;
  logic [1:0]   fetched_destination;
  logic [7:0]   fetched_address;
  logic         fetched_last;

  // stage 2 tag, one copy for each unit
  logic [7:0]   unit_mode;
  logic [3:0]   unit_half;

  // read register
  always_comb begin
    if (word_buffer == BUFFER_C) begin
      source_word = c_rdata;
    end else if (word_buffer == BUFFER_W0) begin
      source_word = w0_rdata;
    end else begin
      source_word = w1_rdata;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 8; l++) begin
      second_word[31 * l +: 31] <= source_word[32 * l +: 31];
    end
    first_word <= second_word;
  end

  // lanes 4-7 of a cross-word pair wait one edge
  always_ff @(posedge clk) begin
    held_a <= first_word[247:124];
    held_b <= second_word[247:124];
  end

  // tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetched_valid <= 1'b0;
      pair_valid <= 1'b0;
    end else begin
      fetched_valid <= word_valid;
      pair_valid <= fetched_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetched_mode <= word_mode;
    fetched_half <= word_half;
    fetched_inverse <= word_inverse;
    fetched_rotate <= word_rotate;
    fetched_destination <= word_destination;
    fetched_address <= word_address;
    fetched_last <= word_last;
    pair_mode <= fetched_mode;
    pair_half <= fetched_half;
    pair_rotate <= fetched_rotate;
    pair_destination <= fetched_destination;
    pair_address <= fetched_address;
    pair_last <= fetched_last;
  end

  // Each unit has an instance of its own, so that synthesis keeps the copies apart and each is placed at its unit
  for (genvar u = 0; u < 4; u++) begin : g_unit
    unit_tag u_tag (
      .clk        (clk),
      .mode_in    (fetched_mode),
      .half_in    (fetched_half),
      .inverse_in (fetched_inverse),
      .mode       (unit_mode[2 * u +: 2]),
      .half       (unit_half[u]),
      .inverse    (unit_inverse[u])
    );
  end

  assign busy = fetched_valid | pair_valid;

  // unit operands
  always_comb begin
    for (int u = 0; u < 4; u++) begin
      if (unit_mode[2 * u +: 2] == MODE_PAIR1) begin
        unit_a[31 * u +: 31] = first_word[31 * (2 * u) +: 31];
        unit_b[31 * u +: 31] = first_word[31 * (2 * u + 1) +: 31];
      end else if (unit_mode[2 * u +: 2] == MODE_PAIR2) begin
        unit_a[31 * u +: 31] = first_word[31 * (u + 2 * (u / 2)) +: 31];
        unit_b[31 * u +: 31] = first_word[31 * (u + 2 * (u / 2) + 2) +: 31];
      end else if (unit_mode[2 * u +: 2] == MODE_PAIR4) begin
        unit_a[31 * u +: 31] = first_word[31 * u +: 31];
        unit_b[31 * u +: 31] = first_word[31 * (u + 4) +: 31];
      end else if (unit_half[u]) begin
        unit_a[31 * u +: 31] = held_a[31 * u +: 31];
        unit_b[31 * u +: 31] = held_b[31 * u +: 31];
      end else begin
        unit_a[31 * u +: 31] = first_word[31 * u +: 31];
        unit_b[31 * u +: 31] = second_word[31 * u +: 31];
      end
    end
  end

  always_comb begin
    for (int u = 0; u < 4; u++) begin
      if (unit_inverse[u]) begin
        unit_twiddle[31 * u +: 31] = inverse_twiddle[31 * u +: 31];
      end else begin
        unit_twiddle[31 * u +: 31] = forward_twiddle[31 * u +: 31];
      end
    end
  end

endmodule
