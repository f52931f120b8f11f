diff -ru a/rtl/cirebon_ibuf.sv b/rtl/cirebon_ibuf.sv
--- a/rtl/cirebon_ibuf.sv
+++ b/rtl/cirebon_ibuf.sv
@@ -389,6 +389,7 @@
   logic [QUEUES-1:0][THRESHOLD_W-1:0]   xon;
   logic [QUEUES-1:0][QUANTUM_W-1:0]     quantum;
   logic                                 clock_gate_off;
+  logic                                 ecn_off;
   logic [FREE_W-1:0]                    reserve;
   logic [FREE_W-1:0]                    free_cells;
 
@@ -413,6 +414,7 @@
     .limit               (limit),
     .reserve             (reserve),
     .free_cells          (free_cells),
+    .ecn_off             (ecn_off),
     .decision_drop       (decision_drop),
     .decision_mark       (decision_mark)
   );
@@ -757,6 +759,7 @@
     .access_data    (access_data),
     .read_data      (qm_read_data),
     .clock_gate_off (clock_gate_off),
+    .ecn_off        (ecn_off),
     .reserve        (reserve),
     .min_th         (min_th),
     .max_th         (max_th),
@@ -781,6 +784,7 @@
     .access_data    (access_data),
     .read_data      (deq_read_data),
     .clock_gate_off (),
+    .ecn_off        (),
     .reserve        (),
     .min_th         (),
     .max_th         (),
diff -ru a/rtl/ibuf_aqm.sv b/rtl/ibuf_aqm.sv
--- a/rtl/ibuf_aqm.sv
+++ b/rtl/ibuf_aqm.sv
@@ -29,6 +29,7 @@
   input  logic [QUEUES-1:0][LENGTH_W-1:0]        limit,
   input  logic [FREE_W-1:0]                      reserve,
   input  logic [FREE_W-1:0]                      free_cells,
+  input  logic                                   ecn_off,            // CONTROL bit 1
 
   // E5 DECISION
   output logic                                   decision_drop,
@@ -149,8 +150,9 @@
     end
   end
 
+  // With ECN off, a packet is decided as if it were not ECN-capable.
   always_ff @(posedge clk_qm) begin
-    e4_ect <= e3_ect;
+    e4_ect <= e3_ect && !ecn_off;
     e4_refuse <= refuse;
     e4_in_band <= e3_in_band;
     e4_product_high <= HALF_W'(e3_excess) * HALF_W'(e3_slope[PROBABILITY_W-1 -: PROBABILITY_W/2]);
diff -ru a/rtl/ibuf_regs.sv b/rtl/ibuf_regs.sv
--- a/rtl/ibuf_regs.sv
+++ b/rtl/ibuf_regs.sv
@@ -18,6 +18,7 @@
 
   // GLOBAL
   output logic                                 clock_gate_off,
+  output logic                                 ecn_off,
   output logic [FREE_W-1:0]                    reserve,
 
   // PER QUEUE
@@ -81,6 +82,7 @@
     end
 
     assign clock_gate_off = 1'b0;
+    assign ecn_off = 1'b0;
     assign reserve = '0;
     assign min_th = '0;
     assign max_th = '0;
@@ -97,10 +99,12 @@
     always_ff @(posedge clk) begin
       if (rst) begin
         clock_gate_off <= 1'b0;
+        ecn_off <= 1'b0;
         reserve <= FREE_W'(512);
       end else if (write && global_block) begin
         if (slot == 3'd0) begin
           clock_gate_off <= access_data[0];
+          ecn_off <= access_data[1];
         end
         if (slot == 3'd1) begin
           reserve <= access_data[FREE_W-1:0];
@@ -175,7 +179,7 @@
     always_comb begin
       read_word = '0;
       if (global_block && slot == 3'd0) begin
-        read_word = 32'(clock_gate_off);
+        read_word = 32'({ecn_off, clock_gate_off});
       end
       if (global_block && slot == 3'd1) begin
         read_word = 32'(reserve);
