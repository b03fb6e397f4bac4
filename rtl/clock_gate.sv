// Integrated clock gate of the kit, held open while the core logic is in reset
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst_n,
  input  logic test_enable,
  output logic gated_clk
);

  logic cell_enable;

  // Registers behind a closed gate would never see the synchronous reset
  assign cell_enable = enable | ~rst_n;

  ICGx2_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (cell_enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
