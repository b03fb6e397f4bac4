// Stage-2 tag register of one butterfly unit
module unit_tag (
  input  logic       clk,
  input  logic [1:0] mode_in,
  input  logic       half_in,
  input  logic       inverse_in,
  output logic [1:0] mode,
  output logic       half,
  output logic       inverse
);

  always_ff @(posedge clk) begin
    mode <= mode_in;
    half <= half_in;
    inverse <= inverse_in;
  end

endmodule
