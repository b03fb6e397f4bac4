// Port ready flop with its last choice made by the port's valid
module ready_register (
  input  logic clk,
  input  logic valid,
  input  logic ready_if_valid,
  input  logic ready_if_idle,
  output logic ready
);

  always_ff @(posedge clk) begin
    ready <= valid ? ready_if_valid : ready_if_idle;
  end

endmodule
