// Address and access registers of one twiddle table, placed beside the macro's pins
module twiddle_port (
  input  logic       clk,
  input  logic       datapath_clk,
  input  logic       write_clk,
  input  logic       rst_n,
  input  logic       advance,

  input  logic       read_request,
  input  logic [7:0] read_address,
  input  logic       write_request,
  input  logic [7:0] write_address,

  // macro
  output logic       gate_enable,
  output logic       enable,
  output logic       write,
  output logic [7:0] address
);

  logic       reading;
  logic [7:0] read_word;
  logic [7:0] write_word;

  // A read taken at an advance edge goes to the macro at the next advance edge, so it waits here through a stall
  always_ff @(posedge datapath_clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
    end else begin
      reading <= read_request;
    end
  end

  always_ff @(posedge datapath_clk) begin
    read_word <= read_address;
  end

  // Only the write flag runs on the free clock, since it must fall again after one edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write <= 1'b0;
    end else begin
      write <= write_request;
    end
  end

  always_ff @(posedge write_clk) begin
    write_word <= write_address;
  end

  assign address = write ? write_word : read_word;
  assign gate_enable = write | (reading & advance);
  assign enable = write | reading;

  // Loads and column jobs never overlap
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(write && reading));
    end
  end

endmodule
