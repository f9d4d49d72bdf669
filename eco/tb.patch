--- a/tb/ldl_tb.sv
+++ b/tb/ldl_tb.sv
@@ -1293,6 +1293,7 @@
     logic [1:0] resp;
     int taken;
     int saved_limit;
+    bit held;
     read_status(status_before);
     taken = src_ptr;
     saved_limit = ing_limit;
@@ -1306,9 +1307,24 @@
     cfg_wait(4);
     if (!status_before[BUSY] && src_ptr != taken) fail($sformatf("%s: ingress took beats after a refused START", label));
     ing_limit = saved_limit;
+
+    // START_ERR raises irq under IRQ_EN
+    if (irq_en != 0 && irq !== 1'b1) fail($sformatf("%s: irq low with START_ERR and IRQ_EN set", label));
+    if (irq_en == 0 && irq === 1'b1) fail($sformatf("%s: irq high after a refused START with IRQ_EN clear", label));
+
     csr_write(ADDR_CLEAR, 32'h10, OKAY, label);
     read_status(status_after);
     if (status_after[START_ERR]) fail($sformatf("%s: START_ERR not cleared by CLEAR", label));
+
+    // Check irq after the CLEAR only while idle, since a running job may set DONE or ERROR meanwhile
+    if (!status_before[BUSY]) begin
+      held = irq_en != 0 && (status_after[DONE] || status_after[ERROR]);
+      cfg_wait(2);
+      if (held && irq !== 1'b1)
+        fail($sformatf("%s: irq fell with CLEAR of START_ERR while STATUS 0x%08h still shows DONE or ERROR", label, status_after));
+      if (!held && irq === 1'b1)
+        fail($sformatf("%s: irq high after CLEAR of START_ERR, STATUS 0x%08h", label, status_after));
+    end
     $display("  %s: SLVERR, refusal code %0d", label, code);
   endtask
 
@@ -1521,6 +1537,7 @@
   string clear_race_name;
   int clear_race_flag;
   int clear_race_delay;
+  bit start_err_race_req = 1'b0;
   bit csr_job_checks_req = 1'b0;
   int csr_job_checks_delay;
   bit check_reset_values_req = 1'b0;
@@ -1707,6 +1724,11 @@
     wait (!clear_race_req);
   endtask
 
+  task automatic start_err_race();
+    start_err_race_req = 1'b1;
+    wait (!start_err_race_req);
+  endtask
+
   task automatic csr_job_checks(input int delay);
     csr_job_checks_delay = delay;
     csr_job_checks_req = 1'b1;
@@ -1856,6 +1878,12 @@
   end
 
   initial forever begin
+    wait (start_err_race_req);
+    start_err_race_body();
+    start_err_race_req = 1'b0;
+  end
+
+  initial forever begin
     wait (csr_job_checks_req);
     csr_job_checks_body(csr_job_checks_delay);
     csr_job_checks_req = 1'b0;
@@ -2028,6 +2056,15 @@
         program_job(stopped_tag, job_word(0, 1), job_word(0, 2), job_word(0, 3));
         expect_refusal(6, "START with the stopped job's tag");
       end
+      if (i == 1) begin
+        csr_write(ADDR_JOB_TAG, stopped_tag, OKAY, "JOB_TAG of the stopped job");
+        issue_start(1 | (irq_en << 2), 1'b0, resp);
+        if (resp !== SLVERR) fail($sformatf("%s: START with the stopped job's tag answered %s, expected SLVERR", error_case(i), resp_name(resp)));
+        csr_write(ADDR_CLEAR, 32'h4, OKAY, "CLEAR ERROR with START_ERR set");
+        cfg_wait(2);
+        if (irq !== 1'b1) fail($sformatf("%s: irq fell with CLEAR of ERROR while START_ERR is set", error_case(i)));
+        csr_write(ADDR_CLEAR, 32'h10, OKAY, "CLEAR START_ERR after ERROR");
+      end
       csr_write(ADDR_CLEAR, 32'h4, OKAY, "CLEAR ERROR");
       cfg_wait(2);
       if (irq === 1'b1) fail($sformatf("%s: irq still high after CLEAR", error_case(i)));
@@ -2299,10 +2336,74 @@
       $display("CLEAR race on %s: %0d offsets kept the flag, %0d cleared it after the event, none lost it", name, stays, pulses);
   endtask
 
+  // CLEAR of START_ERR against the refused START that sets it
+  // START and CLEAR share the one write channel and cannot act on the same edge, so the sweep
+  // moves CLEAR from two idle clk_cfg cycles before the START, through back to back, to four after it.
+  task automatic start_err_race_body();
+    int start_rises;
+    int start_falls;
+    int rise;
+    int stays;
+    int pulses;
+    logic [31:0] status;
+    logic [1:0] resp;
+    int result;
+    set_irq_en(1);
+    csr_write(ADDR_JOB_COLS, 0, OKAY, "JOB_COLS 0");
+    stays = 0;
+    pulses = 0;
+    for (int offset = -3; offset <= 4; offset++) begin
+      clear_flags();
+      cfg_wait(4);
+      if (irq === 1'b1) fail("START_ERR race: irq high before the refused START");
+      start_rises = irq_rises;
+      start_falls = irq_falls;
+
+      // CLEAR before the START
+      if (offset < 0) begin
+        axi_write(ADDR_CLEAR, 32'h10, 4'hF, 0, 0, 0, resp, result);
+        if (result != 0 || resp !== OKAY) fail("START_ERR race: CLEAR did not answer OKAY");
+        cfg_wait(-offset - 1);
+      end
+
+      issue_start(1 | (irq_en << 2), 1'b1, resp);
+      if (resp !== SLVERR) fail($sformatf("START_ERR race: START with JOB_COLS 0 answered %s, expected SLVERR", resp_name(resp)));
+
+      // CLEAR after the START
+      if (offset >= 0) begin
+        cfg_wait(offset);
+        axi_write(ADDR_CLEAR, 32'h10, 4'hF, 0, 0, 0, resp, result);
+        if (result != 0 || resp !== OKAY) fail("START_ERR race: CLEAR did not answer OKAY");
+      end
+
+      // Check that irq rose once and agrees with STATUS
+      cfg_wait(8);
+      read_status(status);
+      rise = irq_rises - start_rises;
+      if (rise != 1)
+        fail($sformatf("START_ERR race: irq rose %0d times with CLEAR %0d clk_cfg cycles from the refused START, expected once", rise, offset));
+      if (irq_falls != start_falls) begin
+        pulses++;
+        if (status[START_ERR]) fail($sformatf("START_ERR race: irq fell but STATUS 0x%08h still shows START_ERR", status));
+      end else if (rise == 1) begin
+        stays++;
+        if (!status[START_ERR]) fail($sformatf("START_ERR race: STATUS 0x%08h lost START_ERR while irq stayed high", status));
+      end
+    end
+    clear_flags();
+    if (stays == 0 || pulses == 0)
+      fail($sformatf("START_ERR race: sweep did not bracket the refusal (%0d kept the flag, %0d cleared it)", stays, pulses));
+    else
+      $display("CLEAR race on START_ERR: %0d offsets kept the flag, %0d cleared it after the refusal, none lost it", stays, pulses);
+  endtask
+
   task automatic csr_job_checks_body(input int delay);
     logic [31:0] status;
     logic [31:0] value;
+    logic [1:0] resp;
     int tag;
+    int rises;
+    int mark;
     bit ok;
     load_case("rand1");
     if (!case_ok) return;
@@ -2363,6 +2464,50 @@
     if (irq === 1'b1) fail("irq high after CLEAR of ERROR");
     read_status(status);
     if (status[ERROR]) fail("ERROR not cleared by CLEAR");
+
+    // START_ERR, irq and CLEAR
+    mark = fail_count;
+    csr_write(ADDR_JOB_COLS, 0, OKAY, "JOB_COLS 0");
+    set_irq_en(0);
+    rises = irq_rises;
+    expect_refusal(3, "START with IRQ_EN clear");
+    if (irq_rises != rises) fail("irq rose after a refused START with IRQ_EN clear");
+    issue_start(1, 1'b0, resp);
+    if (resp !== SLVERR) fail($sformatf("START with JOB_COLS 0 answered %s, expected SLVERR", resp_name(resp)));
+    cfg_wait(2);
+    if (irq === 1'b1) fail("irq high with START_ERR set and IRQ_EN clear");
+    set_irq_en(1);
+    cfg_wait(2);
+    if (irq !== 1'b1) fail("irq low with START_ERR and IRQ_EN set");
+    csr_write(ADDR_CLEAR, 32'hFFFF_FFEF, OKAY, "CLEAR of every bit but START_ERR");
+    cfg_wait(2);
+    if (irq !== 1'b1) fail("irq fell with a CLEAR that leaves START_ERR set");
+    read_status(status);
+    if (!status[START_ERR]) fail("CLEAR without bit 4 cleared START_ERR");
+    csr_write(ADDR_CLEAR, 32'h10, OKAY, "CLEAR START_ERR");
+    cfg_wait(2);
+    if (irq === 1'b1) fail("irq high after CLEAR of START_ERR");
+    rises = irq_rises;
+    expect_refusal(3, "START with IRQ_EN set");
+    if (irq_rises != rises + 1) fail($sformatf("irq rose %0d times for one refused START with IRQ_EN set", irq_rises - rises));
+
+    // START_ERR with DONE, cleared in either order
+    load_case("rand0");
+    if (!case_ok) return;
+    run_job(0, new_tag(), "rand0 CSR job");
+    csr_write(ADDR_JOB_COLS, 0, OKAY, "JOB_COLS 0");
+    expect_refusal(3, "START with DONE set");
+    issue_start(1 | (irq_en << 2), 1'b0, resp);
+    if (resp !== SLVERR) fail($sformatf("START with JOB_COLS 0 and DONE set answered %s, expected SLVERR", resp_name(resp)));
+    csr_write(ADDR_CLEAR, 32'h2, OKAY, "CLEAR DONE with START_ERR set");
+    cfg_wait(2);
+    if (irq !== 1'b1) fail("irq fell with CLEAR of DONE while START_ERR is set");
+    csr_write(ADDR_CLEAR, 32'h10, OKAY, "CLEAR START_ERR after DONE");
+    cfg_wait(2);
+    if (irq === 1'b1) fail("irq high after CLEAR of DONE and then START_ERR");
+    read_status(status);
+    if (status[DONE] || status[START_ERR]) fail($sformatf("STATUS 0x%08h after CLEAR of DONE and START_ERR", status));
+    verdict("CSR job: START_ERR raises irq only with IRQ_EN, CLEAR bit 4 drops it, DONE and START_ERR each hold it", mark, "");
   endtask
 
   task automatic test_registers();
@@ -2373,7 +2518,7 @@
     logic [11:0] unused [0:7];
 
     // reset values
-    expect_reg(ADDR_ID, 32'h4C44_4C01, 32'hFFFF_FFFF, "ID");
+    expect_reg(ADDR_ID, 32'h4C44_4C02, 32'hFFFF_FFFF, "ID");
     check_reset_values("power-on");
     expect_reg(ADDR_COLS_DONE, 32'h0, 32'hFFFF_FFFF, "COLS_DONE reset value");
     expect_reg(ADDR_ERR_COL, 32'h0, 32'hFFFF_FFFF, "ERR_COL reset value");
@@ -2428,7 +2573,7 @@
     if (resp === DECERR) fail("write to ERR_COL answered DECERR");
     axi_write(ADDR_LIMITS, 32'h0, 4'hF, 0, 0, 0, resp, result);
     if (resp === DECERR) fail("write to LIMITS answered DECERR");
-    expect_reg(ADDR_ID, 32'h4C44_4C01, 32'hFFFF_FFFF, "ID after a write");
+    expect_reg(ADDR_ID, 32'h4C44_4C02, 32'hFFFF_FFFF, "ID after a write");
     expect_reg(ADDR_STATUS, status, 32'hFFFF_FFFF, "STATUS after a write");
     expect_reg(ADDR_COLS_DONE, 32'h0, 32'hFFFF_FFFF, "COLS_DONE after a write");
     expect_reg(ADDR_ERR_COL, 32'h0, 32'hFFFF_FFFF, "ERR_COL after a write");
@@ -2447,7 +2592,7 @@
       axi_write(ADDR_JOB_LIVE, 32'h33, 4'hF, 0, 0, 1, fork_wresp, fork_wres);
       axi_read(ADDR_ID, 1, fork_rdata, fork_rresp, fork_rres);
     join
-    if (fork_wres != 0 || fork_wresp !== OKAY || fork_rres != 0 || fork_rresp !== OKAY || fork_rdata !== 32'h4C44_4C01)
+    if (fork_wres != 0 || fork_wresp !== OKAY || fork_rres != 0 || fork_rresp !== OKAY || fork_rdata !== 32'h4C44_4C02)
       fail("ID read together with a JOB_LIVE write failed");
     expect_reg(ADDR_JOB_LIVE, 32'h33, 32'hFFFF_FFFF, "JOB_LIVE after the paired write");
   endtask
@@ -2470,6 +2615,7 @@
       csr_job_checks(8 + pass);
       clear_race("rand0", DONE, 8 + pass);
       clear_race("err_zero_sub", ERROR, 8 + pass);
+      start_err_race();
       abort_job("rand4", 30 + pass, 32'h2, 1'b0, "rand0", $sformatf("rand4 aborted in phase %0d", pass));
       if (pass == 0) realign_cfg();
     end
@@ -2575,7 +2721,7 @@
       axi_read(ADDR_ID, 0, fork_rdata, fork_rresp, fork_rres);
       axi_write(ADDR_JOB_COLS, 32'h5, 4'hF, 0, 0, 0, fork_wresp, fork_wres);
     join
-    if (fork_rres != 0 || fork_rresp !== OKAY || fork_rdata !== 32'h4C44_4C01) fail("ID read in the first cycle after the configuration reset failed");
+    if (fork_rres != 0 || fork_rresp !== OKAY || fork_rdata !== 32'h4C44_4C02) fail("ID read in the first cycle after the configuration reset failed");
     if (fork_wres != 0 || fork_wresp !== OKAY) fail("write in the first cycle after the configuration reset failed");
     expect_reg(ADDR_JOB_TAG, 32'h0, 32'hFFFF_FFFF, "JOB_TAG after the configuration reset");
     expect_reg(ADDR_JOB_COLS, 32'h5, 32'hFFFF_FFFF, "JOB_COLS written in the first cycle");
