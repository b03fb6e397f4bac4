// We compute the Mersenne-31 butterfly (a + b, (a - b) t) in the inverse form and (a + b t, a - b t) in the forward
// form, with canonical results five edges after the operands are registered. The multiplier stays 31 bits wide,
// because 2^31 = 1 mod p lets each radix-4 Booth partial product be rotated instead of shifted, a negative one is its
// complement, and every carry out of bit 30 re-enters at bit 0. The form bit and the operand that skips the multiplier
// travel beside the data, and nothing has a reset because the valid bits and tags run outside the unit.
module butterfly_unit (
  input  logic        clk,
  input  logic [30:0] a_in,
  input  logic [30:0] b_in,
  input  logic [30:0] twiddle_in,
  input  logic        inverse_in,
  output logic [30:0] sum_out,
  output logic [30:0] diff_out
);

  localparam int WIDTH = 31;
  localparam int DIGITS = 16;

  function automatic logic [30:0] rotate_left(input logic [30:0] value, input int places);
    logic [61:0] doubled;
    doubled = {value, value};
    return doubled[WIDTH - places +: WIDTH];
  endfunction

  // Sum modulo p by an end-around-carry prefix adder
  // The prefix network is cyclic, so a carry out of bit 30 re-enters at bit 0 with no extra level. A sum of exactly p
  // propagates all the way round and wraps as well, so every sum below 2p comes out canonical.
  function automatic logic [30:0] add_mod(input logic [30:0] x, input logic [30:0] y);
    logic [30:0] propagate;
    logic [30:0] group_generate;
    logic [30:0] group_propagate;
    logic [30:0] carry;
    propagate = x ^ y;
    group_generate = x & y;
    group_propagate = propagate;
    for (int span = 1; span < WIDTH; span = 2 * span) begin
      group_generate = group_generate | (group_propagate & rotate_left(group_generate, span));
      group_propagate = group_propagate & rotate_left(group_propagate, span);
    end
    carry = rotate_left(group_generate | group_propagate, 1);
    return propagate ^ carry;
  endfunction

  // Difference modulo p, since the complement of y is p - y
  function automatic logic [30:0] sub_mod(input logic [30:0] x, input logic [30:0] y);
    return add_mod(x, ~y);
  endfunction

  // Carry word of a 3:2 compressor, already weighted by two modulo p
  function automatic logic [30:0] wrapped_carry(input logic [30:0] x, input logic [30:0] y, input logic [30:0] z);
    logic [30:0] majority;
    majority = (x & y) | (x & z) | (y & z);
    return {majority[29:0], majority[30]};
  endfunction

  // Operand registers
  logic [30:0] operand_a;
  logic [30:0] operand_b;
  logic [30:0] operand_twiddle;
  logic        operand_inverse;

  always_ff @(posedge clk) begin
    operand_a <= a_in;
    operand_b <= b_in;
    operand_twiddle <= twiddle_in;
    operand_inverse <= inverse_in;
  end

  // Inverse-form add and subtract
  logic [30:0] early_sum;
  logic [30:0] early_difference;

  assign early_sum = add_mod(operand_a, operand_b);
  assign early_difference = sub_mod(operand_a, operand_b);

  // Booth recoding of the twiddle
  // Digit i is -2 t[2i+1] + t[2i] + t[2i-1], with t[-1] and t[31] at zero, so the top digit is never negative.
  logic [32:0] twiddle_window;
  logic [DIGITS-1:0] digit_negative;
  logic [DIGITS-1:0] digit_one;
  logic [DIGITS-1:0] digit_two;

  assign twiddle_window = {1'b0, operand_twiddle, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : recode
    logic [2:0] bits;

    assign bits = twiddle_window[2 * digit +: 3];
    assign digit_negative[digit] = bits[2] & ~(bits[1] & bits[0]);
    assign digit_one[digit] = bits[1] ^ bits[0];
    assign digit_two[digit] = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
  end

  // Recoded operand registers
  logic [30:0] multiplicand;
  logic [30:0] direct_1;
  logic        inverse_1;
  logic [DIGITS-1:0] booth_negative;
  logic [DIGITS-1:0] booth_one;
  logic [DIGITS-1:0] booth_two;

  always_ff @(posedge clk) begin
    multiplicand <= operand_inverse ? early_difference : operand_b;
    direct_1 <= operand_inverse ? early_sum : operand_a;
    inverse_1 <= operand_inverse;
    booth_negative <= digit_negative;
    booth_one <= digit_one;
    booth_two <= digit_two;
  end

  // Partial products
  // Row i is d_i m 4^i modulo p, so the shift by 2i becomes a rotation and the sign a complement.
  logic [DIGITS-1:0][30:0] rows_16;

  for (genvar digit = 0; digit < DIGITS; digit++) begin : partial_product
    logic [30:0] single;
    logic [30:0] double;
    logic [30:0] magnitude;

    assign single = rotate_left(multiplicand, (2 * digit) % WIDTH);
    assign double = rotate_left(multiplicand, (2 * digit + 1) % WIDTH);
    assign magnitude = ({WIDTH{booth_one[digit]}} & single) | ({WIDTH{booth_two[digit]}} & double);
    assign rows_16[digit] = magnitude ^ {WIDTH{booth_negative[digit]}};
  end

  // Compress 16 rows to 11
  logic [10:0][30:0] rows_11;

  for (genvar group = 0; group < 5; group++) begin : compress_16
    assign rows_11[2 * group] = rows_16[3 * group] ^ rows_16[3 * group + 1] ^ rows_16[3 * group + 2];
    assign rows_11[2 * group + 1] = wrapped_carry(rows_16[3 * group], rows_16[3 * group + 1], rows_16[3 * group + 2]);
  end

  assign rows_11[10] = rows_16[15];

  // Compress 11 rows to 8
  logic [7:0][30:0] rows_8;

  for (genvar group = 0; group < 3; group++) begin : compress_11
    assign rows_8[2 * group] = rows_11[3 * group] ^ rows_11[3 * group + 1] ^ rows_11[3 * group + 2];
    assign rows_8[2 * group + 1] = wrapped_carry(rows_11[3 * group], rows_11[3 * group + 1], rows_11[3 * group + 2]);
  end

  assign rows_8[7:6] = rows_11[10:9];

  // Compress 8 rows to 4
  logic [5:0][30:0] rows_6;
  logic [3:0][30:0] rows_4;

  for (genvar group = 0; group < 2; group++) begin : compress_8
    assign rows_6[2 * group] = rows_8[3 * group] ^ rows_8[3 * group + 1] ^ rows_8[3 * group + 2];
    assign rows_6[2 * group + 1] = wrapped_carry(rows_8[3 * group], rows_8[3 * group + 1], rows_8[3 * group + 2]);
  end

  assign rows_6[5:4] = rows_8[7:6];

  for (genvar group = 0; group < 2; group++) begin : compress_6
    assign rows_4[2 * group] = rows_6[3 * group] ^ rows_6[3 * group + 1] ^ rows_6[3 * group + 2];
    assign rows_4[2 * group + 1] = wrapped_carry(rows_6[3 * group], rows_6[3 * group + 1], rows_6[3 * group + 2]);
  end

  // Partial sum registers
  logic [3:0][30:0] partial_rows;
  logic [30:0] direct_2;
  logic        inverse_2;

  always_ff @(posedge clk) begin
    partial_rows <= rows_4;
    direct_2 <= direct_1;
    inverse_2 <= inverse_1;
  end

  // Compress 4 rows to 2
  logic [2:0][30:0] rows_3;
  logic [1:0][30:0] rows_2;

  assign rows_3[0] = partial_rows[0] ^ partial_rows[1] ^ partial_rows[2];
  assign rows_3[1] = wrapped_carry(partial_rows[0], partial_rows[1], partial_rows[2]);
  assign rows_3[2] = partial_rows[3];
  assign rows_2[0] = rows_3[0] ^ rows_3[1] ^ rows_3[2];
  assign rows_2[1] = wrapped_carry(rows_3[0], rows_3[1], rows_3[2]);

  // Carry-save product registers
  logic [30:0] product_sum;
  logic [30:0] product_carry;
  logic [30:0] direct_3;
  logic        inverse_3;

  always_ff @(posedge clk) begin
    product_sum <= rows_2[0];
    product_carry <= rows_2[1];
    direct_3 <= direct_2;
    inverse_3 <= inverse_2;
  end

  // Canonical product registers
  // The pair never sums to 2p, the one case that add_mod would leave at p. That takes two all-ones words, hence 16
  // all-ones rows, and the top row cannot be all ones because its digit is never negative and the multiplicand is
  // below p.
  logic [30:0] product;
  logic [30:0] direct_4;
  logic        inverse_4;

  always_ff @(posedge clk) begin
    product <= add_mod(product_sum, product_carry);
    direct_4 <= direct_3;
    inverse_4 <= inverse_3;
  end

  // Forward-form add and subtract
  always_ff @(posedge clk) begin
    sum_out <= inverse_4 ? direct_4 : add_mod(direct_4, product);
    diff_out <= inverse_4 ? product : sub_mod(direct_4, product);
  end

endmodule
