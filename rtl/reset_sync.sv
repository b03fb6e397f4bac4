// Reset synchronizer with a port enable one edge ahead of the logic reset

module reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic reset_in_n,
  output logic port_enable,
  output logic rst_n
);

  logic reset_seen_n;
  logic logic_reset_n;

  sync_cell u_sync (
    .clk      (clk),
    .data_in  (reset_in_n),
    .data_out (reset_seen_n)
  );

  always_ff @(posedge clk) begin
    logic_reset_n <= reset_seen_n;
  end

  // Scan bypass
  assign port_enable = test_mode ? reset_in_n : reset_seen_n;
  assign rst_n = test_mode ? reset_in_n : logic_reset_n;

endmodule
