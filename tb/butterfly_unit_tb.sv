// Unit testbench for butterfly_unit, checked against 64-bit arithmetic
`timescale 1ns / 1ps

module butterfly_unit_tb;

  localparam longint unsigned P = 64'h7FFF_FFFF;
  localparam int LATENCY = 5;
  localparam int RANDOM_CYCLES = 200000;
  localparam int MAX_REPORTS = 5;

  logic        clk;
  logic [30:0] a_in;
  logic [30:0] b_in;
  logic [30:0] twiddle_in;
  logic        inverse_in;
  logic [30:0] sum_out;
  logic [30:0] diff_out;

  butterfly_unit dut (
    .clk(clk),
    .a_in(a_in),
    .b_in(b_in),
    .twiddle_in(twiddle_in),
    .inverse_in(inverse_in),
    .sum_out(sum_out),
    .diff_out(diff_out)
  );

  // Clock
  real period_ns;

  initial begin
    period_ns = 0.889;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Reference arithmetic
  function automatic longint unsigned add_mod(input longint unsigned x, input longint unsigned y);
    return (x + y) % P;
  endfunction

  function automatic longint unsigned sub_mod(input longint unsigned x, input longint unsigned y);
    return (x + P - y) % P;
  endfunction

  function automatic longint unsigned mul_mod(input longint unsigned x, input longint unsigned y);
    return (x * y) % P;
  endfunction

  // Operand corners
  longint unsigned corners [$];

  function automatic logic [30:0] pick_corner();
    return 31'(corners[$urandom_range(corners.size() - 1)]);
  endfunction

  function automatic logic [30:0] pick_uniform();
    logic [30:0] value;
    value = 31'($urandom());
    if (value == 31'h7FFF_FFFF) begin
      value = '0;
    end
    return value;
  endfunction

  function automatic logic [30:0] pick_operand();
    if ($urandom_range(3) == 0) begin
      return pick_corner();
    end
    return pick_uniform();
  endfunction

  // Expected results by issue edge
  logic [30:0] expected_sum [LATENCY + 1];
  logic [30:0] expected_diff [LATENCY + 1];
  logic [30:0] issued_a [LATENCY + 1];
  logic [30:0] issued_b [LATENCY + 1];
  logic [30:0] issued_twiddle [LATENCY + 1];
  logic        issued_inverse [LATENCY + 1];
  int edges;
  int checks;
  int errors;

  // Sample at the edge, check half a cycle later
  task automatic step();
    longint unsigned a;
    longint unsigned b;
    longint unsigned t;
    longint unsigned product;
    int slot;
    int due;

    a = 64'(a_in);
    b = 64'(b_in);
    t = 64'(twiddle_in);
    slot = edges % (LATENCY + 1);
    issued_a[slot] = a_in;
    issued_b[slot] = b_in;
    issued_twiddle[slot] = twiddle_in;
    issued_inverse[slot] = inverse_in;
    if (inverse_in) begin
      expected_sum[slot] = 31'(add_mod(a, b));
      expected_diff[slot] = 31'(mul_mod(sub_mod(a, b), t));
    end
    else begin
      product = mul_mod(b, t);
      expected_sum[slot] = 31'(add_mod(a, product));
      expected_diff[slot] = 31'(sub_mod(a, product));
    end

    @(posedge clk);
    edges++;
    #(period_ns / 2.0);

    if (edges > LATENCY) begin
      due = (edges - 1 - LATENCY) % (LATENCY + 1);
      checks++;
      if (sum_out !== expected_sum[due] || diff_out !== expected_diff[due]) begin
        errors++;
        if (errors <= MAX_REPORTS) begin
          $display("mismatch at edge %0d: a %h b %h t %h inverse %0d, sum %h diff %h, expected %h %h", edges,
                   issued_a[due], issued_b[due], issued_twiddle[due], issued_inverse[due],
                   sum_out, diff_out, expected_sum[due], expected_diff[due]);
        end
        if (errors == MAX_REPORTS) begin
          $display("BENCH FAIL");
          $finish;
        end
      end
    end
  endtask

  task automatic issue(input logic [30:0] a, input logic [30:0] b, input logic [30:0] twiddle, input logic inverse);
    a_in = a;
    b_in = b;
    twiddle_in = twiddle;
    inverse_in = inverse;
    step();
  endtask

  // Stimulus
  int seed;
  longint unsigned multiplicand;
  longint unsigned twiddle;
  logic [30:0] base;

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    edges = 0;
    checks = 0;
    errors = 0;

    // Small values, large values and single bits
    corners.push_back(0);
    corners.push_back(1);
    corners.push_back(2);
    corners.push_back(3);
    corners.push_back(P - 1);
    corners.push_back(P - 2);
    corners.push_back(P - 3);
    for (int bit_index = 1; bit_index < 31; bit_index++) begin
      corners.push_back(64'd1 << bit_index);
      corners.push_back((64'd1 << bit_index) - 1);
      corners.push_back(P - (64'd1 << bit_index));
    end
    corners.push_back(64'h5555_5555);
    corners.push_back(64'h2AAA_AAAA);
    corners.push_back(64'h3333_3333);
    corners.push_back(64'h4CCC_CCCC);
    corners.push_back(64'h0F0F_0F0F);
    corners.push_back(64'h70F0_F0F0);
    corners.push_back(64'h7FFF_0000);
    corners.push_back(64'h0000_FFFF);
    corners.push_back(64'h4000_0001);
    corners.push_back(64'h3FFF_FFFF);

    // Every pair of corners as multiplicand and twiddle, in both forms
    // The inverse form multiplies a - b, so a is placed at b plus the wanted multiplicand.
    foreach (corners[first]) begin
      foreach (corners[second]) begin
        multiplicand = corners[first];
        twiddle = corners[second];
        base = pick_operand();
        issue(pick_operand(), 31'(multiplicand), 31'(twiddle), 1'b0);
        issue(31'(add_mod(64'(base), multiplicand)), base, 31'(twiddle), 1'b1);
      end
    end

    // Corner sums and differences
    foreach (corners[first]) begin
      foreach (corners[second]) begin
        issue(31'(corners[first]), 31'(corners[second]), pick_operand(), $urandom_range(1) == 1);
      end
    end

    // Random operands, form switching every cycle
    for (int cycle = 0; cycle < RANDOM_CYCLES; cycle++) begin
      issue(pick_operand(), pick_operand(), pick_operand(), $urandom_range(1) == 1);
    end

    // Drain
    for (int cycle = 0; cycle < LATENCY; cycle++) begin
      issue(pick_operand(), pick_operand(), pick_operand(), $urandom_range(1) == 1);
    end

    $display("%0d results checked, %0d mismatches", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
