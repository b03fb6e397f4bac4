--- a/rtl/apb_registers.sv
+++ b/rtl/apb_registers.sv
@@ -71,6 +71,10 @@
   logic [3:0]  table_log_size;
   logic        irq_status;
   logic        irq_enable;
+  logic        error_end;
+  logic        irq_error_clear;
+  logic        irq_error;
+  logic        irq_error_enable;
 
   // Crossings from the core domain
   sync_cell u_core_ready_sync (
@@ -111,8 +115,8 @@
       ADDRESS_COUNT: read_data = {16'd0, job_cfg_count};
       ADDRESS_STATUS: read_data = {columns_sent, 8'd0, table_log_size, 2'd0, core_ready_seen, busy};
       ADDRESS_ERROR: read_data = {27'd0, error_flags};
-      ADDRESS_IRQ_STATUS: read_data = {31'd0, irq_status};
-      ADDRESS_IRQ_ENABLE: read_data = {31'd0, irq_enable};
+      ADDRESS_IRQ_STATUS: read_data = {30'd0, irq_error, irq_status};
+      ADDRESS_IRQ_ENABLE: read_data = {30'd0, irq_error_enable, irq_enable};
       default: reserved = 1'b1;
     endcase
   end
@@ -255,11 +259,33 @@
     end
   end
 
+  // ERROR is set at a job end that leaves ERROR not 0, at the edge that sets DONE
+  assign error_end = (done_event & (job_done_error != 5'd0)) | core_lost;
+  assign irq_error_clear = write_access & (apb_paddr == ADDRESS_IRQ_STATUS) & apb_pstrb[0] & apb_pwdata[1];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      irq_error <= 1'b0;
+    end else if (error_end) begin
+      irq_error <= 1'b1;
+    end else if (irq_error_clear) begin
+      irq_error <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      irq_error_enable <= 1'b0;
+    end else if (write_access & (apb_paddr == ADDRESS_IRQ_ENABLE) & apb_pstrb[0]) begin
+      irq_error_enable <= apb_pwdata[1];
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       irq_done <= 1'b0;
     end else begin
-      irq_done <= irq_status & irq_enable;
+      irq_done <= (irq_status & irq_enable) | (irq_error & irq_error_enable);
     end
   end
 
