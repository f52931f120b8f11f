diff -ru a/tb/cirebon_ibuf_tb.sv b/tb/cirebon_ibuf_tb.sv
--- a/tb/cirebon_ibuf_tb.sv
+++ b/tb/cirebon_ibuf_tb.sv
@@ -2283,7 +2283,7 @@
 
     // every read-write register with all ones, then a random value
     reg_write(ADDR_CONTROL, 32'hFFFF_FFFF);
-    expect_register(ADDR_CONTROL, 1, "CONTROL after all ones");
+    expect_register(ADDR_CONTROL, 3, "CONTROL after all ones");
     reg_write(ADDR_CONTROL, 0);
     reg_write(ADDR_RESERVE, 32'hFFFF_FFFF);
     expect_register(ADDR_RESERVE, 32'h7FF, "RESERVE after all ones");
@@ -2316,7 +2316,7 @@
     // two complementary patterns in every read-write register, then the defaults, each read back
     foreach (complement_patterns[k]) begin
       reg_write(ADDR_CONTROL, complement_patterns[k]);
-      expect_register(ADDR_CONTROL, complement_patterns[k] & 32'h1, "CONTROL after a pattern");
+      expect_register(ADDR_CONTROL, complement_patterns[k] & 32'h3, "CONTROL after a pattern");
       reg_write(ADDR_RESERVE, complement_patterns[k]);
       expect_register(ADDR_RESERVE, complement_patterns[k] & 32'h7FF, "RESERVE after a pattern");
       for (int q = 0; q < QUEUES; q++)
@@ -3029,6 +3029,259 @@
   endtask
 
   // ---------------------------------------------------------------------------------------------------------------
+  // ECN OFF
+  // ---------------------------------------------------------------------------------------------------------------
+
+  // Weight 0 makes the average the length, so from one stored cell on p is MAX_P and the compare hits unless the
+  // LFSR holds 16'hFFFF. An empty queue admits.
+  task automatic band_always(int q);
+    queue_write(q, REG_WEIGHT, 0);
+    queue_write(q, REG_MIN_TH, 0);
+    queue_write(q, REG_PROB, 32'hFFFF_FFFF);
+  endtask
+
+  function automatic int script_packet_at(int port, int prio, int count, bit ect, int at_edge);
+    rx_cell_t cells[$];
+    int id;
+    id = new_id();
+    build_packet(id, port, prio, count, ect, 31);
+    cells = packet_cells;
+    cells[0].at_edge = at_edge;
+    foreach (cells[i])
+      rx_script.push_back(cells[i]);
+    return id;
+  endfunction
+
+  // First rising edge of mac_clk after t.
+  function automatic int mac_edge_after(realtime t);
+    int k;
+    k = mac_edge + 1;
+    while (real'(edge_ps(MAC, 2 * k - 1)) <= t * 1000.0 + 1.0)
+      k++;
+    return k;
+  endfunction
+
+  function automatic void expect_outcome(int id, int outcome, string when);
+    byte outcome_bits;
+    outcome_bits = model.packets[id].outcome;
+    if (outcome_bits != (8'h1 << outcome))
+      fail($sformatf("packet %0d (queue %0d) %s: model gives %s, the test needs %s", id, model.packets[id].queue,
+                     when, outcome_text(outcome_bits), outcome_text(8'h1 << outcome)));
+  endfunction
+
+  int window_before;
+  int window_inside[$];
+  int window_after[$];
+  realtime window_answer;
+  realtime window_end;
+
+  // CONTROL is written with ECT packets of the band queues on ports 1 to 7 around the write. The model takes the
+  // register window, in sampling time, from 40 core_clk cycles before the address phase to 5 cycles after the
+  // response. The SOP sampled just before it must use the old ecn_off, the SOP in the first mac_clk cycle after it
+  // and the two after that the new one, and the three inside may use either.
+  task automatic ecn_window_write(bit [31:0] value);
+    bit old_value;
+    int first_after;
+    old_value = model.control[1];
+    window_inside = {};
+    window_after = {};
+    window_before = script_packet(1, 0, 2, 1, 31);
+    script_wait();
+    wait_ns(model.packets[window_before].sop_time + model.delay_ns + 0.1 - $realtime);
+    ahb_done = {};
+    fork
+      reg_write(ADDR_CONTROL, value);
+      begin
+        @(negedge hclk);
+        @(posedge hclk);
+        window_inside.push_back(script_packet(2, 0, 2, 1, 31));
+        window_inside.push_back(script_packet(3, 0, 2, 1, 31));
+        while (ahb_done.size() == 0)
+          #0.01;
+        window_answer = ahb_done[0].end_time;
+        window_end = window_answer + 5.0 * core_period;
+        first_after = mac_edge_after(window_end);
+        window_inside.push_back(script_packet_at(4, 0, 2, 1, first_after - 2));
+        window_after.push_back(script_packet_at(5, 0, 2, 1, first_after));
+        window_after.push_back(script_packet(6, 0, 2, 1, 31));
+        window_after.push_back(script_packet(7, 0, 2, 1, 31));
+      end
+    join
+    script_wait();
+    wait_ns(model.delay_ns + 20.0);
+    model.advance($realtime);
+
+    if (model.packets[window_after[0]].sop_time <= window_end ||
+        model.packets[window_after[0]].sop_time > window_end + mac_period)
+      fail($sformatf("first SOP after the window sampled at %0.3f ns, the window ends at %0.3f ns",
+                     model.packets[window_after[0]].sop_time, window_end));
+    expect_outcome(window_before, old_value ? DROP : MARK, "sampled just before the window");
+    foreach (window_after[i])
+      expect_outcome(window_after[i], value[1] ? DROP : MARK, "sampled after the window");
+  endtask
+
+  // What the block did with the SOPs inside the window, once they have drained.
+  function automatic void report_inside(bit value);
+    foreach (window_inside[i]) begin
+      ibuf_packet packet;
+      string fate;
+      packet = model.packets[window_inside[i]];
+      fate = "admitted";
+      if (!packet.sent)
+        fate = "dropped";
+      else if (packet.sent_ce)
+        fate = "marked";
+      $display("ecn_off %0d: SOP %0.3f ns from the answer, %s", value, packet.sop_time - window_answer, fate);
+    end
+  endfunction
+
+  // Sure outcomes of the ECT packets sampled in [from, to).
+  function automatic void ect_outcomes(realtime from, realtime to, output int marked, output int dropped);
+    marked = 0;
+    dropped = 0;
+    foreach (model.packets[id]) begin
+      ibuf_packet packet;
+      packet = model.packets[id];
+      if (packet.epoch != model.epoch || !packet.ect || packet.sop_time < from || packet.sop_time >= to)
+        continue;
+      if (packet.outcome == (8'h1 << MARK))
+        marked++;
+      if (packet.outcome == (8'h1 << DROP))
+        dropped++;
+    end
+  endfunction
+
+  task automatic ecn_off_sequence();
+    bit [31:0] value;
+    bit [31:0] patterns[5] = '{32'h2, 32'h3, 32'h1, 32'hFFFF_FFFE, 32'h0};
+    int stored_marked;
+    int stored[2];
+    int after_reset;
+    realtime traffic_from;
+    ahb_transfer_t set_write;
+    ahb_transfer_t clear_write;
+    int marked[3];
+    int dropped[3];
+    pipe_size = 0;
+    start_up();
+
+    // READ-BACK
+    expect_register(ADDR_CONTROL, 0, "CONTROL default");
+    foreach (patterns[i]) begin
+      reg_write(ADDR_CONTROL, patterns[i]);
+      expect_register(ADDR_CONTROL, patterns[i] & 32'h3, $sformatf("CONTROL after 0x%08h", patterns[i]));
+    end
+
+    // SET, WITH A MARKED PACKET STORED BEFORE IT
+    // Credits are withheld until the window has passed, so the packets marked before it leave after it.
+    for (int p = 0; p < PORTS; p++)
+      band_always(p * PRIOS);
+    wait_ns(50.0);
+    for (int p = 0; p < PORTS; p++)
+      exact_packet(p, 0, 2, 0);
+    script_wait();
+    wait_ns(30.0);
+    stored_marked = script_packet(0, 0, 3, 1, 31);
+    script_wait();
+    wait_ns(30.0);
+    ecn_window_write(2);
+    expect_outcome(stored_marked, MARK, "stored before ecn_off was set");
+    give_credits(32);
+    drain(5000.0);
+    model.settle();
+    report_inside(1);
+    stored = '{stored_marked, window_before};
+    foreach (stored[i]) begin
+      ibuf_packet packet;
+      packet = model.packets[stored[i]];
+      if (!packet.sent || !packet.sent_ce || packet.depart_time[0] <= window_end)
+        fail($sformatf("packet %0d, marked before ecn_off was set, did not leave with tx_ce after the window",
+                       packet.id));
+    end
+
+    // CLEAR
+    use_up_credits(7, PRIOS - 1);
+    for (int p = 0; p < PORTS; p++)
+      exact_packet(p, 0, 2, 0);
+    script_wait();
+    wait_ns(30.0);
+    ecn_window_write(0);
+    drain(5000.0);
+    final_checks();
+    report_inside(0);
+
+    // MID-TRAFFIC
+    // The band runs from 4 to 40 cells and reaches p = 7/8 at 32. Three ECT packets in four keep the queues in it,
+    // because a mark relieves no queue. Every MARK counter is read once after the set, and must then read 0 until
+    // the clear.
+    for (int q = 0; q < QUEUES; q++) begin
+      queue_write(q, REG_WEIGHT, 1);
+      queue_write(q, REG_MIN_TH, 4);
+      queue_write(q, REG_MAX_TH, 40);
+      queue_write(q, REG_PROB, {16'h0800, 16'hE000});
+    end
+    wait_ns(50.0);
+    pipe_drain_num = 3;
+    pipe_drain_den = 8;
+    traffic_cells_min = 2;
+    traffic_cells_max = 6;
+    traffic_bytes_fixed = -1;
+    traffic_prio_mode = 1;
+    traffic_ect_percent = 75;
+    traffic_from = $realtime;
+    traffic_start();
+    wait_ns(1500.0);
+    reg_write(ADDR_CONTROL, 2);
+    set_write = ahb_done[0];
+    wait_ns(100.0);
+    for (int q = 0; q < QUEUES; q++)
+      reg_read(ADDR_MARK + 4 * q, value);
+    wait_ns(600.0);
+    for (int q = 0; q < QUEUES; q++)
+      expect_register(ADDR_MARK + 4 * q, 0, $sformatf("MARK[%0d] with ecn_off set", q));
+    reg_write(ADDR_CONTROL, 0);
+    clear_write = ahb_done[0];
+    wait_ns(1500.0);
+    traffic_stop();
+    drain(10000.0);
+    final_checks();
+    ect_outcomes(traffic_from, set_write.address_time - model.delay_ns, marked[0], dropped[0]);
+    ect_outcomes(set_write.end_time + 5.0 * core_period, clear_write.address_time - model.delay_ns, marked[1],
+                 dropped[1]);
+    ect_outcomes(clear_write.end_time + 5.0 * core_period, $realtime, marked[2], dropped[2]);
+    $display("ecn_off: ECT packets surely marked and dropped: %0d and %0d before the set, %0d and %0d while set,",
+             marked[0], dropped[0], marked[1], dropped[1]);
+    $display("ecn_off: %0d and %0d after the clear", marked[2], dropped[2]);
+    if (marked[0] == 0 || marked[2] == 0 || dropped[1] == 0)
+      fail("mid-traffic phases did not hit the band with ECT packets");
+
+    // RESET DEFAULT
+    pipe_hold = 1;
+    reg_write(ADDR_CONTROL, 2);
+    expect_register(ADDR_CONTROL, 2, "CONTROL before a core reset");
+    core_reset_assert();
+    wait_ns(32.0);
+    core_reset_release();
+    while (hclk_edge < core_release_hclk[$] + 5)
+      @(posedge hclk);
+    expect_register(ADDR_CONTROL, 0, "CONTROL after a core reset");
+    band_always(0);
+    wait_ns(50.0);
+    exact_packet(0, 0, 2, 0);
+    script_wait();
+    wait_ns(30.0);
+    after_reset = script_packet(0, 0, 2, 1, 31);
+    script_wait();
+    wait_ns(model.delay_ns + 20.0);
+    model.advance($realtime);
+    expect_outcome(after_reset, MARK, "after a core reset that cleared ecn_off");
+    traffic_stop();
+    script_wait();
+    drain(5000.0);
+    final_checks();
+  endtask
+
+  // ---------------------------------------------------------------------------------------------------------------
   // MAIN
   // ---------------------------------------------------------------------------------------------------------------
 
@@ -3054,7 +3307,12 @@
       "workload": test_workload();
       "minpkt": test_minpkt();
       "backlog": test_backlog();
-      "aqm": test_aqm();
+      // The locked limits allow twelve runs, so the AQM run also carries the sequence of ECO 2, ahead of its own.
+      "aqm": begin
+        watchdog_ns = 100000.0;
+        ecn_off_sequence();
+        test_aqm();
+      end
       "dwrr": test_dwrr();
       "credits": test_credits();
       "ahb": test_ahb();
diff -ru a/tb/ibuf_model_pkg.sv b/tb/ibuf_model_pkg.sv
--- a/tb/ibuf_model_pkg.sv
+++ b/tb/ibuf_model_pkg.sv
@@ -325,6 +325,7 @@
 
     // configuration
     ibuf_field reserve;
+    ibuf_field ecn_off;        // CONTROL bit 1, from release 1.4
     ibuf_field queue_field[QUEUES][FIELDS];
     bit [31:0] control;
     bit [31:0] shadow_global[6];
@@ -346,6 +347,7 @@
       pending = {};
       unsure_window = 20 * core_period;
       reserve = new(512);
+      ecn_off = new(0);
       for (int q = 0; q < QUEUES; q++)
         for (int i = 0; i < FIELDS; i++)
           queue_field[q][i] = new(queue_reg_default(i));
@@ -394,6 +396,7 @@
       control = 0;
       shadow_global = '{0, 512, 0, 0, 0, 0};
       reserve.reset(512, $realtime);
+      ecn_off.reset(0, $realtime);
       for (int q = 0; q < QUEUES; q++) begin
         for (int i = 0; i < FIELDS; i++)
           queue_field[q][i].reset((i == FIELD_SLOPE) ? 0 : queue_reg_default(i), $realtime);
@@ -510,8 +513,9 @@
     function void global_write(int address, bit [31:0] value, realtime start_ns, realtime end_ns);
       case (address)
         ADDR_CONTROL: begin
-          control = value & 32'h1;
+          control = value & 32'h3;
           shadow_global[0] = control;
+          ecn_off.write(control[1], start_ns - delay_ns, end_ns + 5 * core_period);
         end
         ADDR_RESERVE: begin
           shadow_global[1] = value & 32'h7FF;
@@ -720,8 +724,12 @@
           p_high = span * queue_field[q][FIELD_SLOPE].high(t);
           if (p_high > queue_field[q][REG_PROB].high(t))
             p_high = queue_field[q][REG_PROB].high(t);
-          if (!r_known || longint'(r) < p_high)
-            result[packet.ect ? MARK : DROP] = 1;
+          if (!r_known || longint'(r) < p_high) begin
+            if (packet.ect && ecn_off.low(t) == 0)
+              result[MARK] = 1;
+            if (!packet.ect || ecn_off.high(t) != 0)
+              result[DROP] = 1;
+          end
           if (!r_known || longint'(r) >= p_low)
             result[ADMIT] = 1;
         end
