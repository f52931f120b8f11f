diff -ru a/tb/cirebon_ibuf_tb.sv b/tb/cirebon_ibuf_tb.sv
--- a/tb/cirebon_ibuf_tb.sv
+++ b/tb/cirebon_ibuf_tb.sv
@@ -746,6 +746,8 @@
     bit [2:0] size;
     bit [1:0] trans;
     bit [2:0] burst;
+    bit user;                              // ahb_hprot[1] low; otherwise writes are privileged
+    bit [3:0] prot;                        // as driven in the address phase
     int stall;                             // cycles of another slave's wait state over the address phase
     bit [31:0] rdata;
     bit error;
@@ -769,6 +771,8 @@
     t.size = 3'd2;
     t.trans = NONSEQ;
     t.burst = 3'd0;
+    t.user = 0;
+    t.prot = 0;
     t.stall = 0;
     t.rdata = 0;
     t.error = 0;
@@ -788,6 +792,10 @@
     ahb_hsize = t.size;
     ahb_hburst = t.burst;
     ahb_hprot = random.next();
+    if (t.user)
+      ahb_hprot[PROT_PRIVILEGED] = 0;
+    else if (t.write)
+      ahb_hprot[PROT_PRIVILEGED] = 1;
   endtask
 
   task automatic ahb_drive_idle();
@@ -819,6 +827,7 @@
       @(negedge hclk);
     ahb_start_now = 0;
     ahb_drive_address(ahb_list[0]);
+    ahb_list[0].prot = ahb_hprot;
     stall_left = ahb_list[0].stall;
     bus_stall = (stall_left > 0);
     forever begin
@@ -906,6 +915,7 @@
         ahb_hwdata = current.write ? current.wdata : random.next();
         if (next < ahb_list.size()) begin
           ahb_drive_address(ahb_list[next]);
+          ahb_list[next].prot = ahb_hprot;
           stall_left = ahb_list[next].stall;
         end else begin
           ahb_drive_idle();
@@ -985,6 +995,7 @@
     int queue;
     int index;
     int answer;
+    bit refused;
     bit expect_error;
     bit [31:0] expected;
     if (t.abandoned)
@@ -997,13 +1008,16 @@
     end
     kind = map_kind(t.address, counter, queue, index);
     answer = core_answer(t);
+    refused = write_refused(t.write, t.prot);
     expect_error = (t.size != 3'd2) || (t.address[1:0] != 0) || (kind == MAP_NONE) ||
-                   (t.write && (kind == MAP_RO || kind == MAP_COUNTER));
+                   (t.write && (kind == MAP_RO || kind == MAP_COUNTER)) || refused;
     if (answer == 1)
       expect_error = 1;
-    if (answer != 2 && t.error != expect_error) begin
-      fail($sformatf("AHB %s 0x%03h size %0d: got %s, expected %s", t.write ? "write" : "read", t.address, t.size,
-                     t.error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
+    // A refused write never reaches the core, so a core reset around it leaves no doubt about its ERROR.
+    if ((answer != 2 || refused) && t.error != expect_error) begin
+      fail($sformatf("AHB %s %s 0x%03h size %0d: got %s, expected %s", t.prot[PROT_PRIVILEGED] ? "privileged" : "user",
+                     t.write ? "write" : "read", t.address, t.size, t.error ? "ERROR" : "OKAY",
+                     expect_error ? "ERROR" : "OKAY"));
       return;
     end
     if (t.error)
@@ -1073,6 +1087,35 @@
       fail($sformatf("%s reads %0d, expected %0d", name, value, expected));
   endtask
 
+  // USER-MODE ACCESSES
+  function automatic ahb_transfer_t user_new(bit write, int address, bit [31:0] wdata);
+    ahb_transfer_t t;
+    t = ahb_new(write, address, wdata);
+    t.user = 1;
+    return t;
+  endfunction
+
+  // The write must have been taken, not abandoned, and ended with the whole two-cycle ERROR response.
+  function automatic void expect_refused(int index, string name);
+    if (index >= ahb_done.size() || ahb_done[index].abandoned || !ahb_done[index].error)
+      fail($sformatf("user write to %s did not end with ERROR", name));
+  endfunction
+
+  task automatic user_write(int address, bit [31:0] value, string name);
+    ahb_list = {user_new(1, address, value)};
+    ahb_run();
+    expect_refused(0, name);
+  endtask
+
+  task automatic user_read(int address, bit [31:0] expected, string name);
+    ahb_list = {user_new(0, address, 0)};
+    ahb_run();
+    if (ahb_done.size() != 1 || ahb_done[0].abandoned || ahb_done[0].error)
+      fail($sformatf("user read of %s did not complete", name));
+    else if (ahb_done[0].rdata !== expected)
+      fail($sformatf("user read of %s returned 0x%08h, expected 0x%08h", name, ahb_done[0].rdata, expected));
+  endtask
+
   // ---------------------------------------------------------------------------------------------------------------
   // COMMON STEPS
   // ---------------------------------------------------------------------------------------------------------------
@@ -1724,6 +1767,217 @@
     expect_register(ADDR_DROP + 4 * q, events, $sformatf("DROP[%0d] after %0d events", q, events));
   endtask
 
+  // Release 1.1 refuses writes without ahb_hprot[1]. Every refused write is followed by a read that finds the old
+  // value, and the reads themselves are user accesses.
+  task automatic test_user_mode();
+    int queues[3];
+    int unmapped[$];
+    bit [31:0] preset[7];
+    bit [31:0] written[7];
+    int q;
+    longint release_edge;
+    ahb_transfer_t during[$];
+    queues = '{0, QUEUES / 2 + 1, QUEUES - 1};
+    drain(20000.0);
+    pause_mode = 2;
+
+    // GLOBAL REGISTERS
+    reg_write(ADDR_CONTROL, 1);
+    user_write(ADDR_CONTROL, 0, "CONTROL");
+    user_read(ADDR_CONTROL, 1, "CONTROL after a refused write");
+    reg_write(ADDR_CONTROL, 0);
+    user_write(ADDR_CONTROL, 32'hFFFF_FFFF, "CONTROL");
+    user_read(ADDR_CONTROL, 0, "CONTROL after a refused write");
+    reg_write(ADDR_RESERVE, 32'h2A5);
+    user_write(ADDR_RESERVE, 32'hFFFF_FD5A, "RESERVE");
+    user_read(ADDR_RESERVE, 32'h2A5, "RESERVE after a refused write");
+    reg_write(ADDR_RESERVE, 512);
+    user_write(ADDR_RESERVE, 0, "RESERVE");
+    user_read(ADDR_RESERVE, 512, "RESERVE after a refused write");
+    ahb_list = {user_new(1, ADDR_RESERVE, 32'h7FF), user_new(0, ADDR_RESERVE, 0)};
+    ahb_list[0].stall = 2;
+    ahb_run();
+    expect_refused(0, "RESERVE behind another slave's wait state");
+
+    // PER-QUEUE REGISTERS
+    foreach (queues[n]) begin
+      q = queues[n];
+      for (int i = 0; i < 7; i++) begin
+        preset[i] = random.next() & queue_reg_mask(i);
+        queue_write(q, i, preset[i]);
+        user_write(ADDR_QUEUE + 32 * q + 4 * i, ~preset[i], $sformatf("queue %0d register %0d", q, i));
+        user_read(ADDR_QUEUE + 32 * q + 4 * i, preset[i],
+                  $sformatf("queue %0d register %0d after a refused write", q, i));
+      end
+      for (int i = 0; i < 7; i++)
+        queue_write(q, i, queue_reg_default(i));
+    end
+
+    // READ-ONLY REGISTERS
+    user_write(ADDR_FREE_CELLS, 0, "FREE_CELLS");
+    user_read(ADDR_FREE_CELLS, CELLS, "FREE_CELLS after a refused write");
+    user_write(ADDR_CREDITS, 32'h3FF, "CREDITS");
+    user_read(ADDR_CREDITS, block_credits(), "CREDITS after a refused write");
+
+    // COUNTERS
+    // With a limit of zero every packet is dropped, and a closed port counts every body cell, so the counts below are
+    // exact. 127 drops set the seven low bits of every DROP counter. Each counter is read once before, so that it
+    // starts from zero.
+    for (int q = 0; q < QUEUES; q++) begin
+      queue_write(q, REG_LIMIT, 0);
+      ahb_list = {user_new(0, ADDR_DROP + 4 * q, 0)};
+      ahb_run();
+    end
+    ahb_list = {user_new(0, ADDR_ORPHANS, 0)};
+    ahb_run();
+    wait_ns(50.0);
+    for (int n = 0; n < 127; n++)
+      for (int q = 0; q < QUEUES; q++) begin
+        void'(script_packet(q / PRIOS, q % PRIOS, 1, 0, 31));
+        if (rx_script.size() > 16)
+          @(posedge mac_clk);
+      end
+    for (int n = 0; n < 3; n++)
+      script_body(6, 0, n == 2);
+    script_wait();
+    wait_ns(model.delay_ns + 50.0);
+    for (int q = 0; q < QUEUES; q++) begin
+      user_write(ADDR_DROP + 4 * q, 0, $sformatf("DROP[%0d]", q));
+      user_read(ADDR_DROP + 4 * q, 127, $sformatf("DROP[%0d] after a refused write", q));
+      user_read(ADDR_DROP + 4 * q, 0, $sformatf("DROP[%0d] read again", q));
+      queue_write(q, REG_LIMIT, 1024);
+    end
+    user_write(ADDR_ORPHANS, 32'hFFFF_FFFF, "ORPHANS");
+    user_read(ADDR_ORPHANS, 3, "ORPHANS after a refused write");
+    user_read(ADDR_ORPHANS, 0, "ORPHANS read again");
+    ahb_list = {user_new(1, ADDR_TRUNCATED, 0), user_new(0, ADDR_TRUNCATED, 0),
+                user_new(1, ADDR_MARK + 4 * (QUEUES - 1), 0), user_new(0, ADDR_MARK + 4 * (QUEUES - 1), 0)};
+    ahb_run();
+    expect_refused(0, "TRUNCATED");
+    expect_refused(2, "MARK");
+
+    // UNMAPPED ADDRESSES, SIZES AND ALIGNMENT
+    unmapped = '{'h018, 'h3FC, ADDR_DROP + 4 * QUEUES, ADDR_MARK + 4 * QUEUES, ADDR_QUEUE + 28,
+                 ADDR_QUEUE + 32 * QUEUES, 'hFFC};
+    foreach (unmapped[i]) begin
+      ahb_list = {user_new(1, unmapped[i], 32'hA5A5_5A5A), user_new(0, unmapped[i], 0)};
+      ahb_run();
+      expect_refused(0, $sformatf("unmapped 0x%03h", unmapped[i]));
+    end
+    for (int size = 0; size < 4; size++) begin
+      if (size == 2)
+        continue;
+      ahb_list = {user_new(1, ADDR_RESERVE, 32'h33), user_new(1, ADDR_QUEUE + 4 * REG_QUANTUM, 32'h44),
+                  user_new(0, ADDR_RESERVE, 0)};
+      foreach (ahb_list[i])
+        ahb_list[i].size = size;
+      ahb_run();
+      expect_refused(0, $sformatf("RESERVE with size %0d", size));
+      expect_refused(1, $sformatf("QUANTUM[0] with size %0d", size));
+    end
+    for (int offset = 1; offset < 4; offset++) begin
+      ahb_list = {user_new(1, ADDR_RESERVE + offset, 32'h55)};
+      ahb_run();
+      expect_refused(0, $sformatf("RESERVE + %0d", offset));
+    end
+    user_read(ADDR_RESERVE, 512, "RESERVE after refused writes of other sizes");
+    user_read(ADDR_QUEUE + 4 * REG_QUANTUM, queue_reg_default(REG_QUANTUM),
+              "QUANTUM[0] after refused writes of other sizes");
+
+    // BURSTS
+    // One user beat at each position of a seven-beat burst of privileged writes. In the data phase of each beat the
+    // bus already carries the next beat's protection, so ahb_hprot[1] must be taken with the address.
+    for (int k = 0; k < 7; k++) begin
+      q = (5 * k + 2) % QUEUES;
+      for (int i = 0; i < 7; i++) begin
+        preset[i] = random.next() & queue_reg_mask(i);
+        written[i] = ~preset[i] & queue_reg_mask(i);
+        queue_write(q, i, preset[i]);
+      end
+      ahb_list = {};
+      for (int i = 0; i < 7; i++) begin
+        ahb_list.push_back(ahb_new(1, ADDR_QUEUE + 32 * q + 4 * i, written[i]));
+        ahb_list[i].trans = (i == 0) ? NONSEQ : SEQ;
+        ahb_list[i].burst = 3'd1;
+      end
+      ahb_list[k].user = 1;
+      ahb_run();
+      expect_refused(k, $sformatf("queue %0d register %0d in beat %0d of a burst", q, k, k));
+      foreach (ahb_done[i])
+        if (i != k && (ahb_done[i].abandoned || ahb_done[i].error))
+          fail($sformatf("privileged beat %0d of a burst with a user beat %0d did not complete", i, k));
+      ahb_list = {};
+      for (int i = 0; i < 7; i++) begin
+        ahb_list.push_back(user_new(0, ADDR_QUEUE + 32 * q + 4 * i, 0));
+        ahb_list[i].trans = (i == 0) ? NONSEQ : SEQ;
+        ahb_list[i].burst = 3'd1;
+      end
+      ahb_run();
+      foreach (ahb_done[i])
+        if (ahb_done[i].error || ahb_done[i].rdata !== ((i == k) ? preset[i] : written[i]))
+          fail($sformatf("queue %0d register %0d reads 0x%08h after a burst with a user beat %0d, expected 0x%08h", q,
+                         i, ahb_done[i].rdata, k, (i == k) ? preset[i] : written[i]));
+      for (int i = 0; i < 7; i++)
+        queue_write(q, i, queue_reg_default(i));
+    end
+
+    // FIRST CYCLE AFTER HRESETN
+    reg_write(ADDR_RESERVE, 32'h123);
+    hrst_assert();
+    repeat (4) @(posedge hclk);
+    hrst_release();
+    release_edge = hclk_edge;
+    ahb_list = {user_new(1, ADDR_RESERVE, 32'h6DC), user_new(0, ADDR_RESERVE, 0)};
+    ahb_start_now = 1;
+    ahb_run();
+    expect_refused(0, "RESERVE in the first cycle after hrst_n");
+    if (ahb_done.size() != 2 || ahb_done[0].address_edge != release_edge + 1)
+      fail("user write after hrst_n was not taken in the first hclk cycle");
+    else if (ahb_done[1].error || ahb_done[1].rdata !== 32'h123)
+      fail($sformatf("RESERVE reads 0x%08h after a refused write just after hrst_n, expected 0x123",
+                     ahb_done[1].rdata));
+
+    // CORE RESET
+    // The counter totals since start-up are checked first, because the reset starts them again. A user write in the
+    // reset ends with ERROR for two reasons, and the one at the 6th hclk edge after the release would complete if it
+    // were privileged.
+    drain(20000.0);
+    final_checks();
+    reg_write(ADDR_RESERVE, 32'h321);
+    fork
+      begin
+        core_reset_assert();
+        wait_ns(32.0);
+        core_reset_release();
+      end
+      begin
+        wait_ns(8.0);
+        ahb_list = {user_new(1, ADDR_RESERVE, 32'h4CE), user_new(1, ADDR_QUEUE + 4 * REG_LIMIT, 7)};
+        ahb_run();
+        during = ahb_done;
+        expect_refused(0, "RESERVE in a core reset");
+        expect_refused(1, "LIMIT[0] in a core reset");
+      end
+    join
+    if (during.size() != 2 || during[1].address_time >= core_release_times[$])
+      fail("user writes meant for the core reset were not taken inside it");
+    while (hclk_edge < core_release_hclk[$] + 5)
+      @(posedge hclk);
+    ahb_list = {user_new(1, ADDR_RESERVE, 32'h4CE), user_new(0, ADDR_RESERVE, 0),
+                user_new(0, ADDR_QUEUE + 4 * REG_LIMIT, 0)};
+    ahb_execute();
+    if (ahb_done.size() != 3 || ahb_done[0].address_edge != core_release_hclk[$] + 6)
+      fail("user write at the 6th hclk edge after a core reset was not placed there");
+    foreach (ahb_done[i])
+      ahb_check(ahb_done[i]);
+    expect_refused(0, "RESERVE at the 6th hclk edge after a core reset");
+    if (ahb_done.size() == 3 && (ahb_done[1].rdata !== 512 || ahb_done[2].rdata !== 1024))
+      fail($sformatf("RESERVE and LIMIT[0] read 0x%08h and 0x%08h after a core reset, expected the defaults",
+                     ahb_done[1].rdata, ahb_done[2].rdata));
+    wait_ns(50.0);
+    pause_mode = 0;
+  endtask
+
   task automatic test_ahb();
     bit [31:0] value;
     bit [31:0] pattern;
@@ -1892,6 +2146,8 @@
 
     // CARRY INTO THE UPPER HALF: one DROP counter taken past 65,535 events
     long_count(5, 0, 65544);
+
+    test_user_mode();
     finish_test();
   endtask
 
diff -ru a/tb/ibuf_model_pkg.sv b/tb/ibuf_model_pkg.sv
--- a/tb/ibuf_model_pkg.sv
+++ b/tb/ibuf_model_pkg.sv
@@ -57,6 +57,9 @@
   localparam int COUNT_TRUNCATED = 2 * QUEUES + 1;
   localparam int COUNTERS = 2 * QUEUES + 2;
 
+  // Bit of ahb_hprot that marks a privileged access. From release 1.1 only privileged accesses may write.
+  localparam int PROT_PRIVILEGED = 1;
+
   function automatic bit [31:0] queue_reg_mask(int index);
     case (index)
       REG_MIN_TH, REG_MAX_TH, REG_LIMIT: return 32'h0000_07FF;
@@ -79,6 +82,10 @@
     endcase
   endfunction
 
+  function automatic bit write_refused(bit write, bit [3:0] prot);
+    return write && !prot[PROT_PRIVILEGED];
+  endfunction
+
   // CELL DATA
   function automatic bit [63:0] mix64(bit [63:0] x);
     x = x + 64'h9E37_79B9_7F4A_7C15;
