// Access log of the macro models, for the latency testbench
package sram_trace_pkg;

  timeunit 1ps;
  timeprecision 1ps;

  // One entry per sampled access, the same index in every queue. Icarus Verilog takes no queue of structs, so the
  // fields are kept in queues of their own.
  bit    enable = 1'b0;
  time   log_stamp[$];
  string log_name[$];
  bit    log_write[$];
  int    log_addr[$];

  function automatic void note(string name, bit write, int addr);
    if (!enable) begin
      return;
    end
    log_stamp.push_back($time);
    log_name.push_back(name);
    log_write.push_back(write);
    log_addr.push_back(addr);
  endfunction

endpackage
