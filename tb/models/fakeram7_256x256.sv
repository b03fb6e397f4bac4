// Simulation model of the fakeram7_256x256 macro, in which a write replaces the word
module fakeram7_256x256 (
  output reg [255:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [255:0] wd_in,
  input              clk,
  input              ce_in
);

  import sram_trace_pkg::note;

  reg [255:0] mem [0:255];

  // The array starts unknown, and read data is unknown after a write or an edge without ce_in
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= mem[addr_in];
      note($sformatf("%m"), 1'b0, int'(addr_in));
    end else if (ce_in === 1'b1 && we_in === 1'b1) begin
      mem[addr_in] <= wd_in;
      rd_out <= {256{1'bx}};
      note($sformatf("%m"), 1'b1, int'(addr_in));
    end else begin
      rd_out <= {256{1'bx}};
    end
  end

endmodule
