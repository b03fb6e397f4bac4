// Directed test of the fakeram7_256x256 simulation model (four-state, run in Icarus)

module fakeram_model_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import sram_trace_pkg::*;

  localparam logic [255:0] ALL_X = {256{1'bx}};

  logic clk_run = 1'b1;
  logic clk_free = 1'b0;
  logic ce_in = 1'b0;
  logic we_in = 1'b0;
  logic [7:0] addr_in = '0;
  logic [255:0] wd_in = '0;
  wire clk = clk_free & clk_run;
  wire [255:0] rd_out;
  int errors = 0;
  int edges = 0;

  fakeram7_256x256 ram (
    .rd_out  (rd_out),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in),
    .clk     (clk),
    .ce_in   (ce_in)
  );

  always #5 clk_free = ~clk_free;
  always @(posedge clk) edges++;

  function automatic logic [255:0] pattern(int address);
    logic [255:0] value;
    for (int lane = 0; lane < 8; lane++) value[32 * lane +: 32] = 32'h9E37_79B9 * (address + 1) + lane * 32'h0101_0101;
    return value;
  endfunction

  task automatic check(input logic [255:0] expected, input string what);
    if (rd_out !== expected) begin
      $display("FAIL %s: rd_out %h, expected %h", what, rd_out, expected);
      errors++;
    end
  endtask

  // One clock cycle with the given pins, the edge in the middle
  task automatic cycle(input logic ce, input logic we, input int address, input logic [255:0] data);
    @(negedge clk_free);
    ce_in = ce;
    we_in = we;
    addr_in = 8'(address);
    wd_in = data;
    @(posedge clk_free);
    #1;
  endtask

  task automatic read(input int address);
    cycle(1'b1, 1'b0, address, {8{32'hDEAD_BEEF}});
  endtask

  task automatic write(input int address, input logic [255:0] data);
    cycle(1'b1, 1'b1, address, data);
  endtask

  task automatic idle();
    cycle(1'b0, 1'b0, 0, '0);
  endtask

  initial begin
    int first;

    // Unknown before the first write
    read(17);
    check(ALL_X, "read of a word never written");
    read(255);
    check(ALL_X, "read of the last word, never written");

    // Zeros written over ones read back as zeros
    write(5, '1);
    check(ALL_X, "read data after a write");
    read(5);
    check('1, "ones written");
    write(5, '0);
    read(5);
    check('0, "zeros written over ones");
    write(5, {8{32'h5555_5555}});
    write(5, {8{32'hAAAA_AAAA}});
    read(5);
    check({8{32'hAAAA_AAAA}}, "alternate bits written over their complement");

    // Every address holds its own word
    for (int address = 0; address < 256; address++) write(address, pattern(address));
    for (int address = 255; address >= 0; address--) begin
      read(address);
      check(pattern(address), $sformatf("word %0d", address));
    end

    // Read data goes unknown after a cycle with ce_in low and after a write
    read(9);
    check(pattern(9), "word 9");
    idle();
    check(ALL_X, "read data after a cycle with ce_in low");
    read(10);
    check(pattern(10), "word 10");
    write(200, '0);
    check(ALL_X, "read data after a write to another word");
    read(200);
    check('0, "word 200 rewritten");
    read(10);
    check(pattern(10), "word 10 untouched by the write to 200");

    // Without a clock edge the read data holds
    read(11);
    @(negedge clk_free);
    clk_run = 1'b0;
    ce_in = 1'b0;
    repeat (4) @(posedge clk_free);
    #1;
    check(pattern(11), "read data with the clock stopped");
    @(negedge clk_free);
    clk_run = 1'b1;

    // Access log for the latency testbench
    enable = 1'b1;
    first = log_stamp.size();
    read(3);
    idle();
    write(4, '0);
    read(4);
    enable = 1'b0;
    read(6);
    if (log_stamp.size() != first + 3 || log_name.size() != first + 3 || log_write.size() != first + 3
        || log_addr.size() != first + 3) begin
      $display("FAIL access log: %0d entries, expected 3", log_stamp.size() - first);
      errors++;
    end
    else begin
      if (log_write[first] !== 1'b0 || log_addr[first] != 3 || log_write[first + 1] !== 1'b1
          || log_addr[first + 1] != 4 || log_write[first + 2] !== 1'b0 || log_addr[first + 2] != 4) begin
        $display("FAIL access log: wrong write bits or addresses");
        errors++;
      end
      if (log_stamp[first + 2] - log_stamp[first + 1] != 10000 || log_stamp[first + 1] - log_stamp[first] != 20000)
      begin
        $display("FAIL access log: stamps %0d %0d %0d ps are not the sampling edges", log_stamp[first],
                 log_stamp[first + 1], log_stamp[first + 2]);
        errors++;
      end
      if (log_name[first] != log_name[first + 2] || log_name[first].len() == 0) begin
        $display("FAIL access log: instance names '%s' and '%s'", log_name[first], log_name[first + 2]);
        errors++;
      end
    end

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
