// Logic that the error interrupt adds to the released netlist. Its inputs are nets of that netlist (the flops
// have QN outputs only, hence the active-low names), and the present D inputs of irq_done and PRDATA[1] are
// widened by an OR term, so that none of the released cells changes.

module error_irq_added_logic (
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic        pstrb_0,
  input  logic        pwdata_1,
  input  logic        pready_n,
  input  logic        port_enable,
  input  logic        rst_n,
  input  logic        busy_n,
  input  logic        pending_n,
  input  logic        job_done_seen,
  input  logic        core_ready_seen,
  input  logic [3:0]  job_done_error_n,
  input  logic        irq_error_n,
  input  logic        irq_error_enable_n,
  input  logic        irq_done_next_released,
  input  logic        prdata_1_next_released,
  output logic        irq_error_next,
  output logic        irq_error_enable_next,
  output logic        irq_done_next,
  output logic        prdata_1_next
);

  logic access;
  logic at_irq_status;
  logic at_irq_enable;
  logic job_end;
  logic error_end;
  logic error_clear;
  logic enable_write;

  // Access and address
  assign access = psel & penable & pready_n & port_enable;
  assign at_irq_status = paddr == 12'h018;
  assign at_irq_enable = paddr == 12'h01C;

  // Job end with ERROR not 0: a done event with an error flag, or a core lost while the job was issued. The core
  // never reports CORE_RESET (bit 4 of its status is a tie cell in the released netlist), so bits 3 to 0 decide.
  assign job_end = !busy_n & pending_n;
  assign error_end = job_end & ((job_done_seen & (job_done_error_n != 4'b1111)) | (!job_done_seen & !core_ready_seen));

  // Registers
  assign error_clear = access & pwrite & at_irq_status & pstrb_0 & pwdata_1;
  assign enable_write = access & pwrite & at_irq_enable & pstrb_0;
  assign irq_error_next = rst_n & (error_end | (!irq_error_n & !error_clear));
  assign irq_error_enable_next = rst_n & (enable_write ? pwdata_1 : !irq_error_enable_n);

  // Terms added to the released D inputs
  assign irq_done_next = irq_done_next_released | (rst_n & !irq_error_n & !irq_error_enable_n);
  assign prdata_1_next = prdata_1_next_released
                       | (access & rst_n & !pwrite & ((at_irq_status & !irq_error_n) | (at_irq_enable & !irq_error_enable_n)));

endmodule
