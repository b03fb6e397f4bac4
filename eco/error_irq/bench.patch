--- a/tb/circle_lde_tb.sv
+++ b/tb/circle_lde_tb.sv
@@ -508,6 +508,22 @@
     irq_before = irq_done;
   end
 
+  // Interrupt line at falling APB edges, as the APB cycle of its first rise and first fall since the last clear
+  longint irq_rise_cycle = -1;
+  longint irq_fall_cycle = -1;
+  bit irq_line = 1'b0;
+
+  always @(negedge apb_pclk) begin : irq_edges
+    if (irq_done === 1'b1 && !irq_line && irq_rise_cycle < 0) irq_rise_cycle = apb_cycle;
+    if (irq_done !== 1'b1 && irq_line && irq_fall_cycle < 0) irq_fall_cycle = apb_cycle;
+    irq_line = (irq_done === 1'b1);
+  end
+
+  function automatic void clear_irq_edges();
+    irq_rise_cycle = -1;
+    irq_fall_cycle = -1;
+  endfunction
+
   // Watchdog
   initial begin : watchdog
     real limit_us;
@@ -770,6 +786,26 @@
     end
   endtask
 
+  // For jobs whose end raises no interrupt
+  task automatic wait_idle(input int timeout_ns, input string what);
+    logic [31:0] status;
+    realtime limit;
+    limit = $realtime + timeout_ns;
+    forever begin
+      read_status(status);
+      if (!status[0]) return;
+      if ($realtime > limit) fail($sformatf("%s: STATUS.BUSY still set after %0d ns", what, timeout_ns));
+    end
+  endtask
+
+  // irq_done one APB cycle after the access that has just completed
+  task automatic expect_irq(input bit expected, input string what);
+    @(posedge apb_pclk);
+    @(negedge apb_pclk);
+    if (irq_done !== expected)
+      fail($sformatf("%s: irq_done %b one APB cycle after the write, expected %b", what, irq_done, expected));
+  endtask
+
   task automatic flush_source();
     source_flush = 1'b1;
     core_edges(2);
@@ -805,6 +841,8 @@
   task automatic finish_job_body(input logic [4:0] error, input int columns, input int table_log_size,
                                  input int accepted, input string what);
     logic [31:0] value;
+    logic [31:0] enable;
+    logic [1:0] pending;
     read_status(value);
     if (value[0]) fail($sformatf("%s: STATUS.BUSY still set after irq_done", what));
     if (!value[1] && error != ERROR_CORE_RESET) fail($sformatf("%s: STATUS.CORE_READY clear after the job", what));
@@ -814,10 +852,21 @@
       fail($sformatf("%s: STATUS.COLUMNS %0d, expected %0d", what, value[31:16], columns));
     apb_read(ADDR_ERROR, value);
     if (value != {27'd0, error}) fail($sformatf("%s: ERROR 0x%02h, expected 0x%02h", what, value, error));
-    apb_expect(ADDR_IRQ_STATUS, 32'h1, {what, ": IRQ_STATUS after the job"});
+    pending = {error != ERROR_NONE, 1'b1};
+    apb_expect(ADDR_IRQ_STATUS, {30'd0, pending}, {what, ": IRQ_STATUS after the job"});
+    apb_read(ADDR_IRQ_ENABLE, enable);
+    if (irq_done !== |(pending & enable[1:0]))
+      fail($sformatf("%s: irq_done %b with IRQ_STATUS 0x%0h and IRQ_ENABLE 0x%0h", what, irq_done, pending, enable));
     apb_write(ADDR_IRQ_STATUS, 32'h1);
-    apb_expect(ADDR_IRQ_STATUS, 32'h0, {what, ": IRQ_STATUS after the clear"});
-    if (irq_done !== 1'b0) fail($sformatf("%s: irq_done still high after IRQ_STATUS.DONE was cleared", what));
+    apb_expect(ADDR_IRQ_STATUS, {30'd0, pending[1], 1'b0}, {what, ": IRQ_STATUS after the clear"});
+    if (irq_done !== (pending[1] & enable[1]))
+      fail($sformatf("%s: irq_done %b after IRQ_STATUS.DONE was cleared, IRQ_STATUS.ERROR %b and IRQ_ENABLE 0x%0h",
+                     what, irq_done, pending[1], enable));
+    if (pending[1]) begin
+      apb_write(ADDR_IRQ_STATUS, 32'h2);
+      apb_expect(ADDR_IRQ_STATUS, 32'h0, {what, ": IRQ_STATUS after clearing ERROR"});
+      if (irq_done !== 1'b0) fail($sformatf("%s: irq_done still high after IRQ_STATUS.ERROR was cleared", what));
+    end
     if (expect_data.size() != 0)
       fail($sformatf("%s: the job ended with %0d output beats still expected", what, expect_data.size()));
     if (accepted != ANY && (source_accepted < accepted || source_accepted > accepted + accepted_slack))
@@ -1231,6 +1280,281 @@
              accepted_starts, 64 - accepted_starts);
   endtask
 
+  // IRQ_STATUS.ERROR of the SIZE job above, still set after DONE was cleared, then two more SIZE jobs
+  task automatic error_enable_and_clear();
+    apb_expect(ADDR_IRQ_STATUS, 32'h2, "IRQ_STATUS after clearing DONE alone");
+    apb_expect(ADDR_ERROR, {27'd0, ERROR_SIZE}, "ERROR after clearing IRQ_STATUS.DONE");
+
+    // ERROR alone drives the line
+    apb_write(ADDR_IRQ_ENABLE, 32'h2);
+    expect_irq(1'b1, "IRQ_ENABLE.ERROR set with IRQ_STATUS.ERROR set");
+    apb_write(ADDR_IRQ_STATUS, 32'h0);
+    expect_irq(1'b1, "IRQ_STATUS written with zero");
+    apb_expect(ADDR_IRQ_STATUS, 32'h2, "IRQ_STATUS.ERROR after writing zero");
+    apb_write(ADDR_IRQ_STATUS, 32'h1);
+    expect_irq(1'b1, "IRQ_STATUS.DONE cleared with ERROR enabled");
+    apb_expect(ADDR_IRQ_STATUS, 32'h2, "IRQ_STATUS.ERROR after clearing DONE");
+    apb_write(ADDR_IRQ_ENABLE, 32'h1);
+    expect_irq(1'b0, "IRQ_ENABLE.ERROR cleared");
+    apb_write(ADDR_IRQ_ENABLE, 32'h3);
+    expect_irq(1'b1, "IRQ_ENABLE.ERROR set again");
+    apb_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFE);
+    expect_irq(1'b0, "IRQ_STATUS.ERROR cleared");
+    apb_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing ERROR");
+    apb_expect(ADDR_ERROR, {27'd0, ERROR_SIZE}, "ERROR after clearing IRQ_STATUS.ERROR");
+
+    // Clearing ERROR leaves DONE
+    open_job();
+    apb_write(ADDR_CONTROL, 32'h1);
+    wait_done(job_timeout_ns(4, 1), "second SIZE without tables");
+    apb_expect(ADDR_IRQ_STATUS, 32'h3, "IRQ_STATUS after the second SIZE job");
+    apb_write(ADDR_IRQ_STATUS, 32'h2);
+    expect_irq(1'b1, "IRQ_STATUS.ERROR cleared with DONE set");
+    apb_expect(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after clearing ERROR alone");
+    apb_write(ADDR_IRQ_ENABLE, 32'h2);
+    expect_irq(1'b0, "IRQ_ENABLE.DONE cleared with DONE set and ERROR clear");
+
+    // With ERROR enabled alone the job raises the line, and one write of 0x3 clears both
+    open_job();
+    apb_write(ADDR_CONTROL, 32'h1);
+    wait_done(job_timeout_ns(4, 1), "SIZE with IRQ_ENABLE.ERROR alone");
+    apb_expect(ADDR_IRQ_STATUS, 32'h3, "IRQ_STATUS after the third SIZE job");
+    apb_write(ADDR_IRQ_STATUS, 32'h3);
+    expect_irq(1'b0, "IRQ_STATUS written with 0x3");
+    apb_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after writing 0x3");
+    apb_write(ADDR_IRQ_ENABLE, 32'h1);
+    job_open = 1'b0;
+    if (source_accepted != 0) fail("SIZE without tables: a beat was accepted");
+  endtask
+
+  // ERROR enabled alone: a good job leaves irq_done low, an error job raises it, and IRQ_STATUS.ERROR stays set
+  // through later good jobs until it is cleared
+  task automatic error_interrupt_alone();
+    int irq_mark;
+    read_case(5);
+    apb_write(ADDR_IRQ_ENABLE, 32'h2);
+
+    // Good job, then NONCANONICAL without clearing DONE
+    queue_column(0);
+    expect_output(0);
+    queue_beat(input_words[0], 1'b1);
+    irq_mark = irq_rises;
+    start_job(1'b0, 5, 1);
+    wait_idle(job_timeout_ns(5, 1), "good job with IRQ_ENABLE.ERROR alone");
+    apb_expect(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after a good job");
+    if (irq_rises != irq_mark || irq_done !== 1'b0) fail("irq_done rose at a good job end with IRQ_ENABLE.ERROR alone");
+    if (expect_data.size() != 0 || source_accepted != beats_in(5))
+      fail("good job with IRQ_ENABLE.ERROR alone: output or input beats missing");
+    flush_source();
+    queue_column(1, 2, BAD_BIT31);
+    queue_beat(input_words[0], 1'b1);
+    start_job(1'b0, 5, 1);
+    wait_done(job_timeout_ns(5, 1), "NONCANONICAL with IRQ_ENABLE.ERROR alone");
+    apb_expect(ADDR_IRQ_STATUS, 32'h3, "IRQ_STATUS after a good job and a NONCANONICAL job");
+    if (irq_rises != irq_mark + 1)
+      fail($sformatf("NONCANONICAL with IRQ_ENABLE.ERROR alone: %0d interrupts, expected one", irq_rises - irq_mark));
+    apb_expect(ADDR_ERROR, {27'd0, ERROR_NONCANONICAL}, "ERROR after NONCANONICAL");
+    apb_write(ADDR_IRQ_STATUS, 32'h2);
+    expect_irq(1'b0, "IRQ_STATUS.ERROR cleared with IRQ_ENABLE.ERROR alone");
+    apb_expect(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS.DONE after clearing ERROR");
+    apb_write(ADDR_IRQ_STATUS, 32'h1);
+    job_open = 1'b0;
+    flush_source();
+
+    // MISSING_LAST, then a good job with ERROR left set
+    error_job(5, 2, 1, 3, BAD_MISSING_LAST, ERROR_MISSING_LAST, "MISSING_LAST with IRQ_ENABLE.ERROR alone");
+    queue_column(0, 3, BAD_MISSING_LAST);
+    queue_beat(input_words[0], 1'b1);
+    start_job(1'b0, 5, 1);
+    wait_done(job_timeout_ns(5, 1), "MISSING_LAST left pending");
+    job_open = 1'b0;
+    flush_source();
+    queue_column(2);
+    expect_output(2);
+    queue_beat(input_words[0], 1'b1);
+    clear_irq_edges();
+    start_job(1'b0, 5, 1);
+    wait_idle(job_timeout_ns(5, 1), "good job with IRQ_STATUS.ERROR set");
+    apb_expect(ADDR_ERROR, 32'h0, "ERROR after a good job");
+    apb_expect(ADDR_IRQ_STATUS, 32'h3, "IRQ_STATUS after a good job with ERROR left set");
+    if (irq_done !== 1'b1 || irq_fall_cycle >= 0) fail("irq_done fell in a good job with IRQ_STATUS.ERROR set");
+    if (expect_data.size() != 0) fail("good job with IRQ_STATUS.ERROR set: output beats missing");
+    apb_write(ADDR_IRQ_STATUS, 32'h3);
+    expect_irq(1'b0, "IRQ_STATUS cleared after the good job");
+    job_open = 1'b0;
+    flush_source();
+
+    // The next good job's end does not set ERROR again
+    queue_column(3);
+    expect_output(3);
+    queue_beat(input_words[0], 1'b1);
+    irq_mark = irq_rises;
+    start_job(1'b0, 5, 1);
+    wait_idle(job_timeout_ns(5, 1), "good job after clearing ERROR");
+    if (irq_rises != irq_mark) fail("irq_done rose at a good job end after IRQ_STATUS.ERROR was cleared");
+    finish_job(ERROR_NONE, 1, 5, beats_in(5), "good job after clearing ERROR");
+    apb_write(ADDR_IRQ_ENABLE, 32'h1);
+    $display("apb: IRQ_ENABLE.ERROR alone, ERROR kept through a good job until cleared");
+  endtask
+
+  // A write to IRQ_STATUS or IRQ_ENABLE that meets the edge at which an error job end sets DONE and ERROR. The
+  // bench cannot see that edge, so each write's delay to irq_done is measured first; a write meets the job end
+  // when its own change of irq_done would fall on the cycle at which the job end raises it.
+  // Kind 0 clears ERROR, 1 sets IRQ_ENABLE.ERROR, 2 clears DONE, 3 clears both.
+  localparam int MEETING_TRIALS = 24;
+  int meeting_latency [4];
+
+  function automatic string meeting_name(int kind);
+    case (kind)
+      0: return "IRQ_STATUS.ERROR clear";
+      1: return "IRQ_ENABLE.ERROR set";
+      2: return "IRQ_STATUS.DONE clear";
+      default: return "IRQ_STATUS clear of both";
+    endcase
+  endfunction
+
+  function automatic logic [11:0] meeting_address(int kind);
+    return (kind == 1) ? ADDR_IRQ_ENABLE : ADDR_IRQ_STATUS;
+  endfunction
+
+  function automatic logic [31:0] meeting_data(int kind);
+    case (kind)
+      0: return 32'h2;
+      1: return 32'h3;
+      2: return 32'h1;
+      default: return 32'h3;
+    endcase
+  endfunction
+
+  // Enable through each trial, chosen so that irq_done rises with the job end whatever the write does
+  function automatic logic [31:0] meeting_enable(int kind);
+    case (kind)
+      0: return 32'h3;
+      1: return 32'h1;
+      2: return 32'h2;
+      default: return 32'h3;
+    endcase
+  endfunction
+
+  task automatic write_latency(input int kind, input bit rise, input string what);
+    longint write_cycle;
+    longint change_cycle;
+    apb_edges(2);
+    clear_irq_edges();
+    apb_write(meeting_address(kind), meeting_data(kind));
+    write_cycle = apb_cycle;
+    apb_edges(3);
+    change_cycle = rise ? irq_rise_cycle : irq_fall_cycle;
+    if (change_cycle < 0) fail($sformatf("%s: irq_done did not %s", what, rise ? "rise" : "fall"));
+    meeting_latency[kind] = int'(change_cycle - write_cycle);
+    if (meeting_latency[kind] < -1 || meeting_latency[kind] > 1)
+      fail($sformatf("%s: irq_done changed %0d APB cycles after the write", what, meeting_latency[kind]));
+  endtask
+
+  task automatic error_job_pending(input int column);
+    queue_column(column, 0, BAD_EARLY_LAST);
+    queue_beat(input_words[0], 1'b1);
+    open_job();
+    apb_write(ADDR_CONTROL, 32'h1);
+    wait_done(job_timeout_ns(5, 1), "error job before the write delays");
+    job_open = 1'b0;
+    flush_source();
+  endtask
+
+  task automatic measure_write_latency();
+    configure(1'b0, 5, 1);
+    apb_write(ADDR_IRQ_ENABLE, 32'h1);
+    error_job_pending(0);
+    write_latency(2, 1'b0, "IRQ_STATUS.DONE clear");
+    write_latency(1, 1'b1, "IRQ_ENABLE.ERROR set");
+    write_latency(0, 1'b0, "IRQ_STATUS.ERROR clear");
+    apb_write(ADDR_IRQ_ENABLE, 32'h3);
+    error_job_pending(1);
+    write_latency(3, 1'b0, "IRQ_STATUS clear of both");
+    $display("apb: irq_done follows a write after %0d, %0d, %0d and %0d APB cycles", meeting_latency[0],
+             meeting_latency[1], meeting_latency[2], meeting_latency[3]);
+  endtask
+
+  // The bad beat is released delay core cycles after START, so the job end sweeps across the write
+  task automatic meeting_trial(input int kind, input int delay, inout int meets);
+    longint write_cycle;
+    longint meet_cycle;
+    logic [31:0] irq_status;
+    logic [31:0] irq_enable;
+    bit early;
+    string what;
+    what = $sformatf("%s at an error job end, bad beat released %0d core cycles after START",
+                     meeting_name(kind), delay);
+    apb_write(ADDR_IRQ_ENABLE, meeting_enable(kind));
+    source_hold = 1'b1;
+    queue_column(delay, 0, BAD_EARLY_LAST);
+    queue_beat(input_words[0], 1'b1);
+    accepted_slack = 1;
+    open_job();
+    apb_write(ADDR_CONTROL, 32'h1);
+    clear_irq_edges();
+    fork
+      begin
+        core_edges(delay);
+        source_hold = 1'b0;
+      end
+      begin
+        apb_edges(3);
+        apb_write(meeting_address(kind), meeting_data(kind));
+        write_cycle = apb_cycle;
+      end
+    join
+    wait_idle(job_timeout_ns(5, 1), what);
+    apb_edges(2);
+    apb_read(ADDR_IRQ_STATUS, irq_status);
+    apb_read(ADDR_IRQ_ENABLE, irq_enable);
+    apb_expect(ADDR_ERROR, {27'd0, ERROR_EARLY_LAST}, {what, ": ERROR"});
+    if (irq_rise_cycle < 0) fail({what, ": irq_done did not rise"});
+
+    // Writes that act no later than the job end leave its set fields in place
+    meet_cycle = write_cycle + meeting_latency[kind];
+    early = meet_cycle <= irq_rise_cycle;
+    if (meet_cycle == irq_rise_cycle) meets++;
+    case (kind)
+      0: if (irq_status !== {30'd0, early, 1'b1})
+        fail($sformatf("%s: IRQ_STATUS 0x%0h, write %0d cycles %s the job end", what, irq_status,
+                       meet_cycle - irq_rise_cycle, early ? "before" : "after"));
+      1: begin
+        if (irq_status !== 32'h3 || irq_enable !== 32'h3)
+          fail($sformatf("%s: IRQ_STATUS 0x%0h, IRQ_ENABLE 0x%0h", what, irq_status, irq_enable));
+        apb_write(ADDR_IRQ_STATUS, 32'h1);
+        expect_irq(1'b1, {what, ": DONE cleared with ERROR enabled"});
+      end
+      2: if (irq_status !== {30'd0, 1'b1, early})
+        fail($sformatf("%s: IRQ_STATUS 0x%0h, write %0d cycles %s the job end", what, irq_status,
+                       meet_cycle - irq_rise_cycle, early ? "before" : "after"));
+      default: if (irq_status !== {30'd0, early, early})
+        fail($sformatf("%s: IRQ_STATUS 0x%0h, write %0d cycles %s the job end", what, irq_status,
+                       meet_cycle - irq_rise_cycle, early ? "before" : "after"));
+    endcase
+    if (source_accepted < 1 || source_accepted > 2)
+      fail($sformatf("%s: %0d input beats accepted", what, source_accepted));
+    apb_write(ADDR_IRQ_STATUS, 32'h3);
+    expect_irq(1'b0, {what, ": IRQ_STATUS cleared"});
+    accepted_slack = 0;
+    job_open = 1'b0;
+    flush_source();
+  endtask
+
+  task automatic error_meeting_writes();
+    int meets;
+    read_case(5);
+    measure_write_latency();
+    for (int kind = 0; kind < 4; kind++) begin
+      meets = 0;
+      for (int trial = 0; trial < MEETING_TRIALS; trial++) meeting_trial(kind, 10 + 2 * trial, meets);
+      if (meets == 0) fail($sformatf("error job end: no write of kind %0d met the job end", kind));
+      $display("apb: %s swept across an error job end, %0d of %0d writes met it", meeting_name(kind), meets,
+               MEETING_TRIALS);
+    end
+    apb_write(ADDR_IRQ_ENABLE, 32'h1);
+  endtask
+
   task automatic test_apb();
     logic [31:0] value;
     logic [31:0] status;
@@ -1258,9 +1582,18 @@
     apb_write(ADDR_COUNT, 32'h1234_5678);
     apb_expect(ADDR_COUNT, 32'h0000_5678, "COUNT");
     apb_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
-    apb_expect(ADDR_IRQ_ENABLE, 32'h1, "IRQ_ENABLE after writing all ones");
+    apb_expect(ADDR_IRQ_ENABLE, 32'h3, "IRQ_ENABLE after writing all ones");
     apb_write(ADDR_IRQ_ENABLE, 32'h0);
     apb_expect(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
+    apb_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFE);
+    apb_expect(ADDR_IRQ_ENABLE, 32'h2, "IRQ_ENABLE.ERROR alone");
+    apb_write(ADDR_IRQ_ENABLE, 32'h0000_0001);
+    apb_expect(ADDR_IRQ_ENABLE, 32'h1, "IRQ_ENABLE.DONE alone");
+    apb_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFC);
+    apb_expect(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after writing ones to bits 31 to 2");
+    apb_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
+    apb_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after writing all ones with nothing pending");
+    if (irq_done !== 1'b0) fail("irq_done high after IRQ_ENABLE writes with nothing pending");
     apb_write(ADDR_CONTROL, 32'hFFFF_FFFE);
     apb_expect(ADDR_CONTROL, 32'h0, "CONTROL reads zero");
     expect_idle("CONTROL write without START");
@@ -1293,6 +1626,10 @@
     apb_expect(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a write without byte 0");
     apb_write(ADDR_IRQ_ENABLE, 32'h0000_0001, 4'b0001);
     apb_expect(ADDR_IRQ_ENABLE, 32'h1, "IRQ_ENABLE after a byte 0 write");
+    apb_write(ADDR_IRQ_ENABLE, 32'h0000_0003, 4'b1110);
+    apb_expect(ADDR_IRQ_ENABLE, 32'h1, "IRQ_ENABLE.ERROR after a write without byte 0");
+    apb_write(ADDR_IRQ_ENABLE, 32'h0000_0002, 4'b0001);
+    apb_expect(ADDR_IRQ_ENABLE, 32'h2, "IRQ_ENABLE.ERROR after a byte 0 write");
     apb_write(ADDR_IRQ_ENABLE, 32'h0);
     apb_write(ADDR_CONFIG, 32'h0000_0105);
     apb_write(ADDR_CONTROL, 32'h0000_0001, 4'b1110);
@@ -1342,7 +1679,7 @@
     end
     if (status[0]) fail("SIZE without tables: the job did not end at once");
     if (irq_done !== 1'b0) fail("irq_done high with IRQ_ENABLE clear");
-    apb_expect(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after a job with the interrupt disabled");
+    apb_expect(ADDR_IRQ_STATUS, 32'h3, "IRQ_STATUS after a job with the interrupt disabled");
     apb_expect(ADDR_ERROR, {27'd0, ERROR_SIZE}, "ERROR after a column job without tables");
     if (source_accepted != 0) fail("SIZE without tables: a beat was accepted");
 
@@ -1351,12 +1688,14 @@
     apb_edges(2);
     if (irq_done !== 1'b1) fail("irq_done low after IRQ_ENABLE was set with IRQ_STATUS.DONE set");
     apb_write(ADDR_IRQ_STATUS, 32'h0);
-    apb_expect(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after writing zero");
+    apb_expect(ADDR_IRQ_STATUS, 32'h3, "IRQ_STATUS after writing zero");
     apb_write(ADDR_IRQ_ENABLE, 32'h0);
     apb_edges(2);
     if (irq_done !== 1'b0) fail("irq_done high after IRQ_ENABLE was cleared");
     apb_write(ADDR_IRQ_STATUS, 32'h1, 4'b1110);
-    apb_expect(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after a clear without byte 0");
+    apb_expect(ADDR_IRQ_STATUS, 32'h3, "IRQ_STATUS after a clear without byte 0");
+    apb_write(ADDR_IRQ_STATUS, 32'h2, 4'b1110);
+    apb_expect(ADDR_IRQ_STATUS, 32'h3, "IRQ_STATUS after an ERROR clear without byte 0");
     apb_write(ADDR_IRQ_ENABLE, 32'h1);
     apb_edges(2);
     if (irq_done !== 1'b1) fail("irq_done low after IRQ_ENABLE was set again");
@@ -1365,6 +1704,7 @@
     if (irq_done !== 1'b0) fail("irq_done high after IRQ_STATUS.DONE was cleared");
     job_open = 1'b0;
     flush_source();
+    error_enable_and_clear();
     $display("apb: SIZE without tables, interrupt enable and clear");
 
     // Load, then a job held busy by a source that waits
@@ -1398,6 +1738,8 @@
     $display("apb: START, CONFIG and COUNT while busy");
     back_to_back_starts();
     start_at_job_end();
+    error_interrupt_alone();
+    error_meeting_writes();
 
     // Column errors at every beat of a column, in the first, a middle and the last column of a job
     for (int beat = 0; beat < 3; beat++)
@@ -1617,6 +1959,44 @@
     $display("core reset after a job end: DONE kept, tables empty");
   endtask
 
+  // A core reset leaves an unread IRQ_STATUS.ERROR in place, and ERROR alone keeps irq_done high through it
+  task automatic core_reset_keeps_error();
+    configure(1'b0, 4, 1);
+    open_job();
+    apb_write(ADDR_CONTROL, 32'h1);
+    wait_done(job_timeout_ns(4, 1), "SIZE before a core reset");
+    job_open = 1'b0;
+    apb_write(ADDR_IRQ_STATUS, 32'h1);
+    apb_write(ADDR_IRQ_ENABLE, 32'h2);
+    expect_irq(1'b1, "IRQ_ENABLE.ERROR set before a core reset");
+    clear_irq_edges();
+    pulse_core_reset(60.0);
+    wait_core_ready("ERROR across a core reset");
+    apb_expect(ADDR_IRQ_STATUS, 32'h2, "IRQ_STATUS after a core reset");
+    apb_expect(ADDR_IRQ_ENABLE, 32'h2, "IRQ_ENABLE after a core reset");
+    apb_expect(ADDR_ERROR, {27'd0, ERROR_SIZE}, "ERROR of a SIZE job that ended before a core reset");
+    if (irq_done !== 1'b1 || irq_fall_cycle >= 0) fail("irq_done fell at a core reset with IRQ_STATUS.ERROR set");
+    apb_write(ADDR_IRQ_STATUS, 32'h2);
+    expect_irq(1'b0, "IRQ_STATUS.ERROR cleared after a core reset");
+    apb_write(ADDR_IRQ_ENABLE, 32'h1);
+    flush_source();
+    $display("core reset after an error job end: IRQ_STATUS.ERROR kept");
+  endtask
+
+  // A job cut off by a core reset raises irq_done with ERROR enabled alone
+  task automatic core_reset_error_alone();
+    string what;
+    what = "core reset during input with IRQ_ENABLE.ERROR alone";
+    run_load(6);
+    job_to_phase(6, 0);
+    apb_write(ADDR_IRQ_ENABLE, 32'h2);
+    pulse_core_reset(60.0);
+    wait_done(20000, what);
+    finish_job(ERROR_CORE_RESET, 0, 0, ANY, what);
+    apb_write(ADDR_IRQ_ENABLE, 32'h1);
+    $display("%s: ended with CORE_RESET and raised irq_done", what);
+  endtask
+
   task automatic test_core_reset();
     int delays [14];
     enable_irq();
@@ -1628,6 +2008,8 @@
     core_reset_in_job(4, 3, "core reset in a stall in coset 0's last layer n=4");
     core_reset_in_job(8, 4, "core reset in a stall in coset 1's last layer n=8");
     core_reset_keeps_done();
+    core_reset_keeps_error();
+    core_reset_error_alone();
     core_reset_pending_start(1'b1);
     core_reset_pending_start(1'b0);
     for (int delay = 0; delay < 6; delay++) lost_start(delay);
@@ -1762,8 +2144,30 @@
     $display("pending START dropped by an APB reset");
   endtask
 
+  // With no tables loaded a column job ends with SIZE; the APB reset then clears both fields and both enables
+  task automatic apb_reset_clears_error();
+    string what;
+    what = "APB reset with IRQ_STATUS.ERROR set";
+    configure(1'b0, 4, 1);
+    open_job();
+    apb_write(ADDR_CONTROL, 32'h1);
+    wait_done(job_timeout_ns(4, 1), "SIZE before an APB reset");
+    job_open = 1'b0;
+    apb_expect(ADDR_IRQ_STATUS, 32'h3, {what, ": IRQ_STATUS before the reset"});
+    apb_write(ADDR_IRQ_STATUS, 32'h1);
+    apb_write(ADDR_IRQ_ENABLE, 32'h3);
+    expect_irq(1'b1, {what, ": IRQ_ENABLE.ERROR set"});
+    pulse_apb_reset(minimum_apb_reset_ns());
+    #300;
+    check_apb_reset_values(what);
+    if (irq_done !== 1'b0) fail({what, ": irq_done high after the reset"});
+    enable_irq();
+    $display("%s: IRQ_STATUS and IRQ_ENABLE cleared", what);
+  endtask
+
   task automatic test_apb_reset();
     enable_irq();
+    apb_reset_clears_error();
     apb_reset_in_job(6, 0, 0, "APB reset during input");
     apb_reset_in_job(6, 1, 1, "APB reset during the transform");
     apb_reset_in_job(6, 2, 2, "APB reset during output");
@@ -1862,8 +2266,8 @@
           if (!load && status[31:16] != 16'(count))
             fail($sformatf("%s: STATUS.COLUMNS %0d after a job without error", what, status[31:16]));
         end
-        apb_expect(ADDR_IRQ_STATUS, 32'h1, {what, ": IRQ_STATUS"});
-        apb_write(ADDR_IRQ_STATUS, 32'h1);
+        apb_expect(ADDR_IRQ_STATUS, {30'd0, error != 32'h0, 1'b1}, {what, ": IRQ_STATUS"});
+        apb_write(ADDR_IRQ_STATUS, 32'h3);
         $display("%s: job ended with ERROR 0x%02h", what, error);
       end
       else if (irq_rises != irq_mark) fail({what, ": an interrupt without a job"});
